# expect: spare cells by type as inserted
# cluster 7 taken out of the layout, its components and their connections
/^ *- spare_07_/,/;$/d
/( spare_07_[a-z0-9_]* [A-Z0-9_]* )/s/( spare_07_[a-z0-9_]* [A-Z0-9_]* )//g
