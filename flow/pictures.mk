# README AND RUN PICTURES
# Qt draws text only inside a GUI application, which klayout -zz does not start, so the
# drawing scripts run under klayout -z on Qt's offscreen platform.
PICTURE_KLAYOUT = QT_QPA_PLATFORM=offscreen klayout -z -nc -rx
PICTURE_BUILD ?= build/pictures

.PHONY: readme-picture ir-maps

# Layout picture of the final database
README_PICTURE ?= runs/layout.png
README_PICTURE_SIZE ?= 900
readme-picture: $(FINAL).odb flow/readme_picture.tcl scripts/readme_picture.py
	mkdir -p $(PICTURE_BUILD) $(dir $(README_PICTURE))
	rm -f $(README_PICTURE)
	PICTURE_ODB=$(FINAL).odb PICTURE_GEOMETRY=$(PICTURE_BUILD)/layout_geometry.txt \
	  $(OWN_OPENROAD) flow/readme_picture.tcl
	$(PICTURE_KLAYOUT) -r scripts/readme_picture.py -rd geometry=$(PICTURE_BUILD)/layout_geometry.txt \
	  -rd png=$(README_PICTURE) -rd size=$(README_PICTURE_SIZE)

# IR and current-density maps of make ir-sustained and make ir-bist, one sheet a workload
IR_MAP_DIR ?= build/own/ir
IR_MAP_OUT ?= runs/ir
IR_MAP_WORKLOADS = sustained bist
IR_MAP_PANEL ?= 400
ir-maps: scripts/ir_maps.py
	mkdir -p $(IR_MAP_OUT)
	@status=0; for workload in $(IR_MAP_WORKLOADS); do \
	  rm -f $(IR_MAP_OUT)/$$workload.png; \
	  $(PICTURE_KLAYOUT) -r scripts/ir_maps.py -rd maps=$(IR_MAP_DIR)/$$workload -rd workload=$$workload \
	    -rd panel=$(IR_MAP_PANEL) -rd png=$(IR_MAP_OUT)/$$workload.png || status=1; \
	done; exit $$status
