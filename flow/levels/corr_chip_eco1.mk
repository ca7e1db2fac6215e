# Layout settings of release 1.1, corr_chip_eco1: the ECO on release 1.0's routed database keeps every layout
# setting of release 1.0. The ECO's own placement and routing scripts are in flow/eco.
include $(dir $(lastword $(MAKEFILE_LIST)))corr_chip.mk

# The level is an ECO: the sign-off rule runs no flow stage for it, and the checks read the ECO stage's files.
LEVEL_ECO = 1
