# Synthesis and layout of the RBF slice and cluster (make STAGE BLOCK=rbf_slice|rbf_cluster)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= rbf_slice
BUILD := build/$(BLOCK)

include tools/tools.mk

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := L R SL
STD_LIB_FILES := $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(group)))
FAST_STD_LIB_FILES := $(subst _SS_,_FF_,$(STD_LIB_FILES))
TYPICAL_STD_LIB_FILES := $(subst _SS_,_TT_,$(STD_LIB_FILES))
MACROS := fakeram_256x128 fakeram7_256x32
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEF_FILES := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEF_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_GDS_FILES := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

# Cells that no step may pick: the platform's narrow cells, flops without a
# scan twin (DFFHQx4, DFFLQx4), scan flops (the flow swaps them in) and clock
# gates (only the RTL places them)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*

# Sources
RTL_INCLUDE := rtl
COMMON_RTL := rtl/rbf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
ifeq ($(BLOCK),rbf_slice)
  SYNTH_SOURCES := $(COMMON_RTL) $(SLICE_RTL)
  SYNTH_RESETS := rst_n
else
  SYNTH_SOURCES := $(COMMON_RTL) $(TOP_RTL)
  SYNTH_RESETS := rst_n reg_rst_n
endif
SYNTH_SDC := constraints/$(BLOCK).func.sdc

# Layout
FLOW_SDC := constraints/$(BLOCK).func.sdc
TAP_CELL := TAPCELL_ASAP7_75t_R
MIN_ROUTING_LAYER := M2
MIN_CLOCK_LAYER := M4
ifeq ($(BLOCK),rbf_slice)
  MAX_ROUTING_LAYER := M6
  BLOCK_LIB_FILES :=
  FAST_BLOCK_LIB_FILES :=
  BLOCK_LEF_FILES :=
  BLOCK_GDS_FILES :=
else
  MAX_ROUTING_LAYER := M7
  BLOCK_LIB_FILES := build/rbf_slice/views/rbf_slice.slow.lib
  FAST_BLOCK_LIB_FILES := build/rbf_slice/views/rbf_slice.fast.lib
  BLOCK_LEF_FILES := build/rbf_slice/views/rbf_slice.lef
  BLOCK_GDS_FILES := build/rbf_slice/6_final.gds
endif

export THREADS STD_LIB_FILES FAST_STD_LIB_FILES TYPICAL_STD_LIB_FILES MACRO_LIB_FILES MACRO_LEF_FILES TECH_LEF STD_LEF_FILES DONT_USE_CELLS RTL_INCLUDE
export SYNTH_SOURCES SYNTH_RESETS SYNTH_SDC SYNTH_EFFORT
export SIGNOFF_SDC_DIR := /opt/signoff
export PLATFORM_DIR BLOCK BUILD FLOW_SDC TAP_CELL MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
export BLOCK_LIB_FILES FAST_BLOCK_LIB_FILES BLOCK_LEF_FILES PNR_HOOK_DIR

# Extraction of the routed stages (flow/extract.tcl), in OpenROAD
export EXTRACT_RUN = openroad -threads $(THREADS) -no_init -no_splash -exit

# A stage runs again only when the content of its inputs changes, not their
# dates: each stage keeps a stamp with the hashes of its scripts, settings and
# upstream stamp, and $(call stamp,FILE,INPUTS,SETTINGS) rewrites it only when
# these differ.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)" | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stage inputs changed: $(1)"; fi
endef

.PHONY: FORCE synth floorplan pdn place cts groute route eco final gds power-sources views image floorplan-check floorplan-check-negative routed-gate routed-gate-negative pnr-script \
  scan-shift scan-shift-negative

# Synthesis
$(BUILD)/synth/inputs.sha: $(BLOCK_LIB_FILES) $(FAST_BLOCK_LIB_FILES) FORCE
	$(call stamp,$@,$(SYNTH_SOURCES) $(BLOCK_LIB_FILES) $(FAST_BLOCK_LIB_FILES) $(BLOCK_LEF_FILES) $(SYNTH_SDC) $(wildcard constraints/$(BLOCK).*.sdc) constraints/rbf_common.sdc tools/synth.tcl tools/tools.mk,$(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_RESETS) $(VTS))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(BLOCK) SYNTH_OUT=$(BUILD)/synth $(call SYNTH_RUN,$(BUILD)/synth) 2>&1 | tee $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/$(BLOCK).v

# Layout stages: each runs flow/STAGE.tcl on the database of the stage before
FLOW_COMMON := flow/common.tcl flow/extract.tcl flow/$(BLOCK).tcl flow/scan.tcl tools/tools.mk $(wildcard $(PNR_HOOK_DIR)/*.tcl) $(FLOW_SDC) $(wildcard constraints/$(BLOCK).*.sdc) constraints/rbf_common.sdc
LAYOUT_SETTINGS := $(TAP_CELL) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(DONT_USE_CELLS) $(BLOCK_LIB_FILES) $(BLOCK_LEF_FILES)

$(BUILD)/2_floorplan.sha: $(BUILD)/synth/inputs.sha FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/3_pdn.sha: $(BUILD)/2_floorplan.sha FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/4_place.sha: $(BUILD)/3_pdn.sha FORCE
	$(call stamp,$@,$< flow/place.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/5_cts.sha: $(BUILD)/4_place.sha FORCE
	$(call stamp,$@,$< flow/cts.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/6_groute.sha: $(BUILD)/5_cts.sha FORCE
	$(call stamp,$@,$< flow/groute.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/6_route.sha: $(BUILD)/6_groute.sha FORCE
	$(call stamp,$@,$< flow/route.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/6_eco.sha: $(BUILD)/6_route.sha FORCE
	$(call stamp,$@,$< flow/eco.tcl $(FLOW_COMMON),$(LAYOUT_SETTINGS))
$(BUILD)/6_final.sha: $(BUILD)/6_eco.sha FORCE
	$(call stamp,$@,$< flow/final.tcl flow/gds.py $(FLOW_COMMON),$(LAYOUT_SETTINGS) $(STD_GDS_FILES))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha $(BUILD)/synth/$(BLOCK).v
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha $(BUILD)/2_floorplan.odb
$(BUILD)/4_place.odb: $(BUILD)/4_place.sha $(BUILD)/3_pdn.odb
$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha $(BUILD)/4_place.odb
$(BUILD)/6_groute.odb: $(BUILD)/6_groute.sha $(BUILD)/5_cts.odb
$(BUILD)/6_route.odb: $(BUILD)/6_route.sha $(BUILD)/6_groute.odb
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.sha $(BUILD)/6_route.odb
$(BUILD)/6_final.odb: $(BUILD)/6_final.sha $(BUILD)/6_eco.odb

$(BUILD)/%.odb:
	@mkdir -p $(BUILD)/logs
	/usr/bin/time -f "$*: %e s, %M kB" -o $(BUILD)/logs/$*.time $(call PNR_RUN,flow/$(word 2,$(subst _, ,$*)).tcl,$(BUILD)/logs/$*.log) > /dev/null
	@cat $(BUILD)/logs/$*.time

# The GDS of the filled block: the routed DEF with the cells' own layouts.
# The SRAMs have none and stay empty cells.
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) flow/gds.py $(BUILD)/6_final.def $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(STD_LEF_FILES) $(MACRO_LEF_FILES) $(BLOCK_LEF_FILES) \
	  --cells $(STD_GDS_FILES) $(BLOCK_GDS_FILES) --black-box 'fakeram*' > $(BUILD)/logs/6_final_gds.log 2>&1

# Views of the slice for the top, one corner a session, from the filled
# block, so that they carry the slice's insertion delay. An early top
# placement can take them from the slice's placement instead
# (VIEW_STAGE=4_place), where clocks are ideal as in the top's own.
VIEW_STAGE ?= 6_final
export VIEW_STAGE
ifeq ($(BLOCK),rbf_slice)
$(BUILD)/views/rbf_slice.slow.lib: $(BUILD)/$(VIEW_STAGE).odb flow/views.tcl flow/abstract_pins.py constraints/rbf_common.sdc
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=slow $(call PNR_RUN,flow/views.tcl,$(BUILD)/logs/views.slow.log) > /dev/null
	VIEW_CORNER=typical $(call PNR_RUN,flow/views.tcl,$(BUILD)/logs/views.typical.log) > /dev/null
	VIEW_CORNER=fast $(call PNR_RUN,flow/views.tcl,$(BUILD)/logs/views.fast.log) > /dev/null
	$(PYTHON_EXE) flow/abstract_pins.py $(BUILD)/views/rbf_slice.raw.lef $(BUILD)/views/rbf_slice.lef --tech $(TECH_LEF) \
	  --edge-metal $(BUILD)/views/rbf_slice.edge_metal.tsv --closed-layers M1 M2 M3
$(BUILD)/views/rbf_slice.fast.lib $(BUILD)/views/rbf_slice.typical.lib $(BUILD)/views/rbf_slice.lef: $(BUILD)/views/rbf_slice.slow.lib
else
build/rbf_slice/views/rbf_slice.slow.lib: FORCE
	$(MAKE) BLOCK=rbf_slice $@
build/rbf_slice/views/rbf_slice.fast.lib build/rbf_slice/views/rbf_slice.typical.lib build/rbf_slice/views/rbf_slice.lef: build/rbf_slice/views/rbf_slice.slow.lib
endif
views:
	$(MAKE) BLOCK=rbf_slice build/rbf_slice/views/rbf_slice.slow.lib

floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.gds

# Bump feed points for the IR check, written by the power grid stage. The
# sign-off configuration includes the committed copy, and its rebuilt check
# holds that copy to the one the flow writes: renew it after a floorplan
# change with make BLOCK=rbf_cluster power-sources
power-sources: $(BUILD)/3_pdn.odb
	cp $(BUILD)/power_sources.toml signoff/$(BLOCK).power.toml

# The top's GDS takes the slice's by reference
ifneq ($(BLOCK),rbf_slice)
build/rbf_slice/6_final.gds: FORCE
	$(MAKE) BLOCK=rbf_slice $@
$(BUILD)/6_final.gds: build/rbf_slice/6_final.gds
endif

gds: $(BUILD)/6_final.gds

# Picture of the placed block: make image BLOCK=... [IMAGE_STAGE=4_place] [IMAGE_AREA="x0 y0 x1 y1"]
IMAGE_STAGE ?= 4_place
IMAGE_AREA ?=
IMAGE_WIDTH ?= 1200
IMAGE_POWER ?= 0
IMAGE_FILE ?= runs/$(BLOCK).$(IMAGE_STAGE).png
image:
	@mkdir -p $(dir $(IMAGE_FILE))
	IMAGE_DEF=$(BUILD)/$(IMAGE_STAGE).def IMAGE_FILE=$(IMAGE_FILE) IMAGE_AREA="$(IMAGE_AREA)" \
	  IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_POWER=$(IMAGE_POWER) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@echo "wrote $(IMAGE_FILE)"

# Any layout script with the flow's settings: make pnr-script SCRIPT=file.tcl
pnr-script:
	@mkdir -p $(BUILD)/logs
	$(call PNR_RUN,$(SCRIPT),$(BUILD)/logs/script.log)

# Our own floorplan and scan checks on the placed block
CHECK_LEFS = $(TECH_LEF) $(STD_LEF_FILES) $(MACRO_LEF_FILES) $(BLOCK_LEF_FILES)
CHECK_STAGE ?= 4_place
floorplan-check: $(BUILD)/$(CHECK_STAGE).odb
	@printf 'MAX_ROUTING_LAYER=%s\nMIN_ROUTING_LAYER=%s\n' $(MAX_ROUTING_LAYER) $(MIN_ROUTING_LAYER) > $(BUILD)/settings.txt
	python3 tests/floorplan_check.py $(BLOCK) $(BUILD)/$(CHECK_STAGE).def --floorplan-def $(BUILD)/2_floorplan.def \
	  --chains $(BUILD)/scan_chains.txt --settings $(BUILD)/settings.txt --lef $(CHECK_LEFS)

# The check must fail on a bad layout: one macro turned to R180 (S) and the
# clock pin moved to the west edge, in copies under build/
NEGATIVE_MACRO := $(if $(filter rbf_slice,$(BLOCK)),fakeram_256x128,rbf_slice)
floorplan-check-negative: $(BUILD)/4_place.odb
	@printf 'MAX_ROUTING_LAYER=%s\nMIN_ROUTING_LAYER=%s\n' $(MAX_ROUTING_LAYER) $(MIN_ROUTING_LAYER) > $(BUILD)/settings.txt
	sed -E '0,/($(NEGATIVE_MACRO) \+ (FIRM|FIXED|PLACED) \( [0-9]+ [0-9]+ \)) (N|FN)/s//\1 S/' $(BUILD)/4_place.def > $(BUILD)/negative_macro.def
	sed -E '/^ *- clk \+ NET clk/,/;/s/(PLACED|FIXED) \( [0-9]+ ([0-9]+) \)/\1 ( 0 \2 )/' $(BUILD)/4_place.def > $(BUILD)/negative_pin.def
	@for bad in macro pin; do \
	  if python3 tests/floorplan_check.py $(BLOCK) $(BUILD)/negative_$$bad.def --chains $(BUILD)/scan_chains.txt \
	      --settings $(BUILD)/settings.txt --lef $(CHECK_LEFS) > $(BUILD)/negative_$$bad.log; then \
	    echo "floorplan check passed a bad $$bad"; exit 1; \
	  fi; \
	  grep FAIL $(BUILD)/negative_$$bad.log; \
	done
	@echo "floorplan check failed on both bad inputs, as it must"

# The routed block's own reports: no router violation and no negative slack
# that signoff/pending does not list
routed-gate: $(BUILD)/6_final.gds
	python3 tests/routed_gate.py $(BLOCK) $(BUILD)/reports

# The gate must fail on a copy of the final report with a setup miss and a
# pin over its slew limit, and on a router report with one violation, each
# against an empty pending list
routed-gate-negative: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/negative_gate
	sed -E 's/^worst slack max .*/worst slack max -12.50/; /^max (slew|capacitance|fanout)$$/,$$d' $(BUILD)/reports/6_final.rpt > $(BUILD)/negative_gate/6_final.rpt
	printf 'max slew\n\nPin  Limit  Slew  Slack\nplanted/A  320.00  400.00  -80.00 (VIOLATED)\n' >> $(BUILD)/negative_gate/6_final.rpt
	printf 'violation type: Short\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' > $(BUILD)/negative_gate/6_eco_drc.rpt
	: > $(BUILD)/negative_gate/pending
	@if python3 tests/routed_gate.py $(BLOCK) $(BUILD)/negative_gate --pending $(BUILD)/negative_gate/pending \
	    > $(BUILD)/negative_gate/gate.log; then \
	  cat $(BUILD)/negative_gate/gate.log; echo "routed gate passed the bad reports"; exit 1; \
	fi
	@cat $(BUILD)/negative_gate/gate.log
	@test "$$(grep -c '^FAIL' $(BUILD)/negative_gate/gate.log)" -eq 3 || { echo "routed gate missed a planted fault"; exit 1; }
	@echo "routed gate failed on all three planted faults, as it must"

# Our own checks of the targets that the sign-off leaves out, on one stage of
# each level: make checks [CHECKS_STAGE=6_route] [SLICE_CHECKS_STAGE=...]
CHECKS_STAGE ?= 6_final
SLICE_CHECKS_STAGE ?= $(CHECKS_STAGE)
CLUSTER_CHECKS_STAGE ?= $(CHECKS_STAGE)
CHECKS_THREADS ?= 4
CHECKS_TIMEOUT ?= 1800
CHECKS_OUT := build/checks
CHECKS := flat-timing clock-skew partition-outline slice-channels vt-share ir-drop
SLICE_DEF = build/rbf_slice/$(SLICE_CHECKS_STAGE).def
CLUSTER_DEF = build/rbf_cluster/$(CLUSTER_CHECKS_STAGE).def
SLICE_CHECK_LEFS = $(TECH_LEF) $(STD_LEF_FILES) $(MACRO_LEF_FILES)
CLUSTER_CHECK_LEFS = $(SLICE_CHECK_LEFS) build/rbf_slice/views/rbf_slice.lef
LEVEL_STAGE = $(if $(filter rbf_slice,$(BLOCK)),$(SLICE_CHECKS_STAGE),$(CLUSTER_CHECKS_STAGE))
export SLICE_CHECKS_STAGE CLUSTER_CHECKS_STAGE LEVEL_STAGE CHECKS_OUT

.PHONY: checks checks-parasitics checks-negative signoff $(CHECKS)

checks:
	$(MAKE) --keep-going $(CHECKS)

# Netlist and parasitics of the level BLOCK
$(BUILD)/checks/$(LEVEL_STAGE).sha: FORCE
	$(call stamp,$@,$(BUILD)/$(LEVEL_STAGE).odb $(wildcard $(BUILD)/$(LEVEL_STAGE).spef) checks/parasitics.tcl flow/common.tcl tools/tools.mk,$(STD_LIB_FILES) $(MACRO_LIB_FILES) $(BLOCK_LIB_FILES))

$(BUILD)/checks/$(LEVEL_STAGE).spef: $(BUILD)/checks/$(LEVEL_STAGE).sha
	@mkdir -p $(BUILD)/logs
	timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/parasitics.tcl,$(BUILD)/logs/checks_parasitics.log) > /dev/null

checks-parasitics: THREADS := $(CHECKS_THREADS)
checks-parasitics: $(BUILD)/checks/$(LEVEL_STAGE).spef

# Flat timing, one session a corner
FLAT_INPUTS = $(foreach file,v spef,build/rbf_slice/checks/$(SLICE_CHECKS_STAGE).$(file) build/rbf_cluster/checks/$(CLUSTER_CHECKS_STAGE).$(file))

$(CHECKS_OUT)/flat.sha: FORCE
	$(MAKE) BLOCK=rbf_slice checks-parasitics
	$(MAKE) BLOCK=rbf_cluster checks-parasitics
	$(call stamp,$@,$(FLAT_INPUTS) checks/flat_timing.tcl constraints/rbf_cluster.func.sdc constraints/rbf_cluster.crossings.sdc constraints/rbf_common.sdc tools/tools.mk,$(STD_LIB_FILES) $(FAST_STD_LIB_FILES) $(MACRO_LIB_FILES))

$(CHECKS_OUT)/flat.slow.txt: THREADS := $(CHECKS_THREADS)
$(CHECKS_OUT)/flat.slow.txt: $(CHECKS_OUT)/flat.sha
	FLAT_CORNER=slow timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/flat_timing.tcl,$(CHECKS_OUT)/flat.slow.log) > /dev/null
	FLAT_CORNER=fast timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/flat_timing.tcl,$(CHECKS_OUT)/flat.fast.log) > /dev/null
$(CHECKS_OUT)/flat.fast.txt $(CHECKS_OUT)/flat.slow.arrivals.tsv $(CHECKS_OUT)/flat.fast.arrivals.tsv: $(CHECKS_OUT)/flat.slow.txt

flat-timing: $(CHECKS_OUT)/flat.slow.txt
	python3 checks/flat_timing.py $(CHECKS_OUT)/flat.slow.txt $(CHECKS_OUT)/flat.fast.txt

clock-skew: $(CHECKS_OUT)/flat.slow.txt
	python3 checks/clock_skew.py $(foreach corner,slow fast,$(corner):$(CHECKS_OUT)/flat.$(corner).txt:$(CHECKS_OUT)/flat.$(corner).arrivals.tsv)

partition-outline:
	python3 checks/partition_outline.py $(SLICE_DEF) --lef $(SLICE_CHECK_LEFS)

slice-channels:
	python3 checks/slice_channels.py $(CLUSTER_DEF) --lef $(CLUSTER_CHECK_LEFS)

vt-share:
	python3 checks/vt_share.py $(SLICE_DEF) $(CLUSTER_DEF)

# Static IR drop at 1.25 times the virus power. The bench's virus run gives
# the activity of every register and SRAM port, the slice's session the
# power of each slice at its own activity and the drop inside the slice that
# draws most, and the cluster's session the drop from the bumps with every
# slice at its power.
IR_POWER_SCALE ?= 1.25
IR_SOURCES ?= build/rbf_cluster/power_sources.toml
IR_OUT ?= $(CHECKS_OUT)
IR_ACTIVITY := $(CHECKS_OUT)/virus.tsv
ACTIVITY_OUT := build/activity
ACTIVITY_INPUTS = $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL) $(wildcard rtl/models/*.sv) $(wildcard tb/*.sv tb/models/*.sv) tools/virus_activity.sh
IR_INPUTS = $(foreach file,odb spef,build/rbf_slice/$(SLICE_CHECKS_STAGE).$(file) build/rbf_cluster/$(CLUSTER_CHECKS_STAGE).$(file)) \
  $(IR_SOURCES) $(IR_ACTIVITY) build/rbf_slice/views/rbf_slice.typical.lib signoff/rbf_slice.limits.toml checks/ir_drop.tcl \
  constraints/rbf_slice.func.sdc constraints/rbf_cluster.func.sdc constraints/rbf_common.sdc tools/tools.mk
export IR_POWER_SCALE IR_SOURCES IR_OUT IR_ACTIVITY

$(CHECKS_OUT)/activity.sha: FORCE
	$(call stamp,$@,$(ACTIVITY_INPUTS) checks/virus_activity.py,)

$(IR_ACTIVITY): $(CHECKS_OUT)/activity.sha
	timeout $(CHECKS_TIMEOUT) tools/virus_activity.sh $(ACTIVITY_OUT)
	python3 checks/virus_activity.py $(ACTIVITY_OUT)/virus.saif $(ACTIVITY_OUT)/window.txt $@

$(CHECKS_OUT)/ir.sha: $(IR_ACTIVITY) FORCE
	$(call stamp,$@,$(IR_INPUTS),$(IR_POWER_SCALE))

$(IR_OUT)/ir.cluster.txt: THREADS := $(CHECKS_THREADS)
$(IR_OUT)/ir.cluster.txt: $(CHECKS_OUT)/ir.sha
	@mkdir -p $(IR_OUT)
	IR_LEVEL=slice timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/ir_drop.tcl,$(IR_OUT)/ir.slice.log) > /dev/null
	IR_LEVEL=cluster timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/ir_drop.tcl,$(IR_OUT)/ir.cluster.log) > /dev/null
$(IR_OUT)/ir.slice.txt: $(IR_OUT)/ir.cluster.txt

ir-drop: $(IR_OUT)/ir.cluster.txt
	python3 checks/ir_drop.py $(IR_OUT)/ir.slice.txt $(IR_OUT)/ir.cluster.txt

# Each check must find one fault planted in a copy of its real input. The IR
# check's cluster session runs again with VDD fed by the west column of bumps
# alone.
IR_NEGATIVE := $(CHECKS_OUT)/negative/ir
checks-negative: THREADS := $(CHECKS_THREADS)
checks-negative: $(CHECKS_OUT)/flat.slow.txt $(IR_OUT)/ir.cluster.txt
	python3 checks/negative.py $(CHECKS_OUT)/negative --flat $(CHECKS_OUT) \
	  --slice-def $(SLICE_DEF) --cluster-def $(CLUSTER_DEF) \
	  --slice-lef $(SLICE_CHECK_LEFS) --cluster-lef $(CLUSTER_CHECK_LEFS) \
	  --power-sources $(IR_SOURCES) --ir $(IR_OUT) --ir-negative $(IR_NEGATIVE) \
	  --ir-session "IR_LEVEL=cluster IR_OUT=$(IR_NEGATIVE) IR_SOURCES=$(IR_NEGATIVE)/power_sources.toml timeout $(CHECKS_TIMEOUT) $(call PNR_RUN,checks/ir_drop.tcl,$(IR_NEGATIVE)/ir.cluster.log) > /dev/null"

# Whole sign-off: both levels built to GDS (the top's build takes the slice's
# database and views first), the slice, the cluster, then our own checks
signoff:
	$(MAKE) BLOCK=rbf_cluster gds
	status=0; \
	signoff run signoff/rbf_slice.toml || status=1; \
	signoff run signoff/rbf_cluster.toml || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# Scan shift through every chain of the placed netlist; the cluster's takes
# the slice's placed netlist for each slice
scan-shift: $(BUILD)/4_place.odb
ifeq ($(BLOCK),rbf_cluster)
	$(MAKE) BLOCK=rbf_slice place
endif
	tests/scan_shift.sh $(BLOCK)

# The shift must fail on a chain file one flop longer than the layout's and
# on a copy of the netlist with the first scan input cut from its chain
SCAN_BAD := build/scan/$(BLOCK).bad
scan-shift-negative: scan-shift
	@mkdir -p $(SCAN_BAD)
	awk '!/^#/ && !/^ / && !done {$$3 = $$3 + 1; done = 1} {print}' $(BUILD)/scan_chains.txt > $(SCAN_BAD)/long_chain.txt
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(BUILD)/4_place.v > $(SCAN_BAD)/cut_link.v
	@if tests/scan_shift.sh $(BLOCK) --chains $(SCAN_BAD)/long_chain.txt > $(SCAN_BAD)/long_chain.log; then \
	  echo "scan shift passed a chain file with a wrong length"; exit 1; \
	fi
	@grep -B1 'shifts like' $(SCAN_BAD)/long_chain.log
	@if SCAN_OUT=$(SCAN_BAD)/build tests/scan_shift.sh $(BLOCK) --netlist $(SCAN_BAD)/cut_link.v > $(SCAN_BAD)/cut_link.log; then \
	  echo "scan shift passed a netlist with a cut chain"; exit 1; \
	fi
	@grep -A1 'bits wrong' $(SCAN_BAD)/cut_link.log | grep -B1 'pattern\|shifts like'
	@echo "scan shift failed on both bad inputs, as it must"

# Protocol models, outside CI
model:
	$(MAKE) -C model model

.PHONY: model

include ci.mk
include tools/equivalence.mk
