# place and route: laypnr, which takes OpenROAD's commands and Tcl
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_RUN = $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# the tool's version and source sum, hashed with each stage's inputs
LAYOUT_TOOL_VERSION = $(LAYPNR) --version

# the tool's command that holds nets to a range of routing layers, for the sample bus
LAYOUT_NET_LAYERS = set_net_routing -layers
