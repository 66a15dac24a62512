# MEMORY BIST ON THE FINAL NETLIST
# BIST_FAULT names one macro (u_ring0 to u_rfifo, or 1 for u_surv) whose model then has one cell stuck at 0,
# bit BIST_FAULT_BIT of word BIST_FAULT_WORD. That run must fail, on the line of that macro alone.
BIST_FAULT ?=
BIST_FAULT_WORD ?= 128
BIST_FAULT_BIT ?= 5
GATE_BIST_OUT ?= build/own/gate_bist
GATE_BIST_MACRO = $(if $(filter 1,$(BIST_FAULT)),u_surv,$(BIST_FAULT))

.PHONY: gate-bist
gate-bist: $(FINAL).v
	GATE_BIST_OUT=$(GATE_BIST_OUT) GATE_BIST_RUN=$(SIGNOFF_VARIANT) scripts/gate_bist.sh $(FINAL).v \
	  $(if $(GATE_BIST_MACRO),$(GATE_BIST_MACRO) $(BIST_FAULT_WORD) $(BIST_FAULT_BIT))
