# Four-state simulation with Poppy, for the project's own checks

POPPY ?= poppy

# A four-state run from unknown: kit cells by their Verilog models with the specify blocks off.
# $(1) file list, $(2) top module, $(3) log
define four_state_sim
$(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1
endef
