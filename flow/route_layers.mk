# ROUTING LAYERS
# The sign-off limits leave out the routing top layer, because the command counts the
# bond pads on TopMetal2 as ports, so the layers of the final database are checked here.
ROUTE_LAYERS_OUT ?= build/own/route_layers

.PHONY: route-layers

route-layers: $(FINAL).odb
	LAYERS_ODB=$(FINAL).odb LAYERS_OUT=$(ROUTE_LAYERS_OUT) \
	  openroad -exit -no_splash -threads 2 scripts/route_layers.tcl
