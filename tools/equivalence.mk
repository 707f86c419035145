# Equivalence of the last netlist of the CI flow with the RTL:
# make equivalence BLOCK=... [EQUIVALENCE_STAGE=...]

EQUIVALENCE_STAGE ?= 6_final
EQUIVALENCE_NETLIST := $(BUILD)/$(EQUIVALENCE_STAGE).v

.PHONY: equivalence equivalence-negative
equivalence: $(BUILD)/synth/$(BLOCK).v $(BUILD)/$(EQUIVALENCE_STAGE).odb
	tools/eqcheck.sh $(BLOCK) $(EQUIVALENCE_NETLIST)

# The check must fail on a copy of the netlist with its first AND2 turned into an OR2
equivalence-negative: $(BUILD)/synth/$(BLOCK).v $(BUILD)/$(EQUIVALENCE_STAGE).odb
	@mkdir -p $(BUILD)/negative
	sed '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(EQUIVALENCE_NETLIST) > $(BUILD)/negative/or_for_and.v
	@if tools/eqcheck.sh $(BLOCK) $(BUILD)/negative/or_for_and.v; then \
	  echo "eqcheck passed a netlist with an OR2 in place of an AND2"; exit 1; \
	fi
	@echo "eqcheck failed on the bad netlist, as it must"
