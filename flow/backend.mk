# Stages after placement: clock tree, routing, final database, GDS, hand-off views and own checks

include tools/backend.mk tools/fourstate.mk

PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SRAM_KIT)/verilog/$(sram).v) \
	$(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
FINAL := $(BUILD)/final
VIEW_CORNERS := slow typ fast

# The final stage takes the timing ECO's database, which repairs hold on extracted wires, or the
# routed one with ROUTED=route.
ROUTED ?= eco

.PHONY: cts route eco final gds views routed-picture unit-picture clock-report scan-shift fourstate scan-shift-check fourstate-check backend-checks signoff-timing

cts: $(BUILD)/cts/$(TOP).def
route: $(BUILD)/route/$(TOP).def
eco: $(BUILD)/eco/$(TOP).def
final: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP).$(corner).lib) $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP).gds

# clock tree
$(BUILD)/stamps/cts: $(BUILD)/place/$(TOP).def $(MODES_SDC) flow/cts.tcl flow/sram_clocks.tcl flow/respin_reserve.tcl FORCE
	$(call stamp,design kit placement clock views)

$(BUILD)/cts/$(TOP).def: $(BUILD)/stamps/cts
	mkdir -p $(BUILD)/cts
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -20 $(BUILD)/cts/cts.log; exit 1; }

# global and detailed route
$(BUILD)/stamps/route: $(BUILD)/cts/$(TOP).def $(MODES_SDC) flow/route.tcl flow/respin_reserve.tcl flow/causal_spares.tcl FORCE
	$(call stamp,design kit placement clock routing views)

$(BUILD)/route/$(TOP).def: $(BUILD)/stamps/route
	mkdir -p $(BUILD)/route
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }

# timing ECO on the routed database; ECO_PARASITICS may name a sign-off run's parasitics folder
$(BUILD)/stamps/eco: $(BUILD)/route/$(TOP).def $(MODES_SDC) flow/eco_timing.tcl flow/respin_reserve.tcl FORCE
	$(call stamp,design kit placement clock routing views)

$(BUILD)/eco/$(TOP).def: $(BUILD)/stamps/eco
	mkdir -p $(BUILD)/eco
	$(LAYOUT_ENV) $(LAYOUT) flow/eco_timing.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }

# final database, netlist, LEF, SDC and parasitics
$(BUILD)/stamps/final: $(BUILD)/$(ROUTED)/$(TOP).def $(MODES_SDC) flow/finish.tcl FORCE
	$(call stamp,design kit routing views)

$(FINAL)/$(TOP).def: $(BUILD)/stamps/final
	mkdir -p $(FINAL)
	$(LAYOUT_ENV) ROUTED_STAGE=$(ROUTED) $(LAYOUT) flow/finish.tcl > $(FINAL)/finish.log 2>&1 || { tail -20 $(FINAL)/finish.log; exit 1; }

# Files that a stage writes beside its DEF take an empty recipe: without one, make does not look
# at their dates again after the stage has run, and what reads them is not redone.
$(FINAL)/$(TOP).v $(FINAL)/$(TOP).lef $(FINAL)/$(TOP).sdc $(FINAL)/$(TOP).spef: $(FINAL)/$(TOP).def ;

# GDS, with the kit's cell and SRAM layouts
$(FINAL)/$(TOP).gds: $(FINAL)/$(TOP).def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $< --top $(TOP) --map $(KIT)/sg13g2.map \
		--lef $(KIT)/lef/sg13g2_tech.lef --lef $(KIT)/lef/sg13g2_stdcell.lef --gds $(KIT)/gds/sg13g2_stdcell.gds \
		$(foreach sram,$(SRAMS),--lef $(SRAM_KIT)/lef/$(sram).lef --gds $(SRAM_KIT)/gds/$(sram).gds) \
		--out $@ > $(FINAL)/gds.log 2>&1 || { cat $(FINAL)/gds.log; rm -f $@; exit 1; }

# hand-off views, one corner a session
$(BUILD)/views/$(TOP).%.lib: $(FINAL)/$(TOP).def $(SDC) flow/views.tcl
	mkdir -p $(BUILD)/views
	$(LAYOUT_ENV) VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(BUILD)/views/views_$*.log 2>&1 || { tail -20 $(BUILD)/views/views_$*.log; exit 1; }

$(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP).gds: $(BUILD)/views/$(TOP).%: $(FINAL)/$(TOP).%
	mkdir -p $(BUILD)/views
	cp $< $@

routed-picture: $(FINAL)/routed.png

$(FINAL)/routed.png: $(FINAL)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) STAGE=final IMAGE=$@ openroad -exit -no_splash flow/picture.tcl > $(FINAL)/picture.log 2>&1

# units in colour, SRAMs labelled by the unit that they serve, for the README (one picture an outline)
UNIT_PICTURE := doc/images/$(if $(filter mortirolo_bpc_compact,$(LEVEL)),units_compact,units).png
unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(FINAL)/$(TOP).def scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --lef $(KIT)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(SRAMS),--lef $(SRAM_KIT)/lef/$(sram).lef) --out $@

# own checks on the final database and netlist
clock-report: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).spef scripts/clock_report.tcl scripts/gate_enable_paths.tcl scripts/sram_skew.tcl
	$(LAYOUT_ENV) STAGE=final $(LAYOUT) scripts/clock_report.tcl > $(FINAL)/clock_report.log 2>&1 || { tail -30 $(FINAL)/clock_report.log; exit 1; }
	sed -n '/^clock /,/^clock_report/p' $(FINAL)/clock_report.log
	$(LAYOUT_ENV) STAGE=final $(LAYOUT) scripts/gate_enable_paths.tcl > $(FINAL)/gate_enable_paths.log 2>&1 || { tail -30 $(FINAL)/gate_enable_paths.log; exit 1; }
	sed '/^Startpoint:/,$$d' $(FINAL)/gate_enable_paths.txt
	for corner in slow typ fast; do \
	  $(LAYOUT_ENV) STAGE=final CORNER=$$corner $(LAYOUT) scripts/sram_skew.tcl > $(FINAL)/sram_skew_$$corner.log 2>&1 || { tail -30 $(FINAL)/sram_skew_$$corner.log; exit 1; }; \
	  cat $(FINAL)/sram_skew_$$corner.txt; \
	done

scan-shift: $(FINAL)/$(TOP).v scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_gate.v
	$(MAKE) scan-shift-check

fourstate: $(FINAL)/$(TOP).v scripts/fourstate_tb.sv scripts/gate_pins.py
	$(MAKE) fourstate-check

# The same checks on the files as they stand, without remaking them. Sign-off's faults run them
# on a damaged copy of the build, where the copied files' dates could make make rebuild the flow.
scan-shift-check:
	python3 scripts/scan_shift.py --chains $(BUILD)/place/scan_chains.txt --netlist $(FINAL)/$(TOP).v \
		--liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach model,$(SRAM_MODELS) scripts/scan_shift_gate.v,--model $(model)) \
		--work $(FINAL)/scan_shift --simulator "$(SCAN_SHIFT_SIM)"

fourstate-check:
	python3 scripts/gate_pins.py --netlist $(FINAL)/$(TOP).v --out $(FINAL)/fourstate_gates.svh
	$(FOURSTATE_SIM) $(call FOURSTATE_INCLUDE,$(FINAL)) scripts/fourstate_tb.sv $(FINAL)/$(TOP).v $(CELL_MODELS) $(SRAM_MODELS) > $(FINAL)/fourstate.log 2>&1 || { tail -20 $(FINAL)/fourstate.log; exit 1; }
	grep '^FOURSTATE' $(FINAL)/fourstate.log | tail -3
	grep -q '^FOURSTATE PASS' $(FINAL)/fourstate.log

backend-checks: clock-report scan-shift fourstate check-floorplan

# sign-off of timing alone, between layouts
signoff-timing: $(FINAL)/$(TOP).def $(FINAL)/$(TOP).gds
	$(SIGNOFF) run signoff/$(LEVEL).toml --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# setup endpoints by path class on a stage database, at the slow corner
PATH_STAGE ?= final
PATH_MODE ?= func
SLACK_LIMIT ?= 0.0
.PHONY: path-classes
path-classes:
	$(LAYOUT_ENV) STAGE=$(PATH_STAGE) MODE=$(PATH_MODE) SLACK_LIMIT=$(SLACK_LIMIT) $(LAYOUT) scripts/path_classes.tcl \
		> $(BUILD)/$(PATH_STAGE)/path_classes_$(PATH_MODE).log 2>&1 || { tail -20 $(BUILD)/$(PATH_STAGE)/path_classes_$(PATH_MODE).log; exit 1; }
	cat $(BUILD)/$(PATH_STAGE)/path_classes_$(PATH_MODE).txt

# Placement and pin density of the clock-tree database, with the gcell edges that overflowed at the
# first global route. It draws the files as they stand and never remakes a stage, so that a picture
# can be taken while another make runs on the same build. Run the route stage first.
.PHONY: congestion-map
congestion-map:
	$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/cts/$(TOP).def --lef $(KIT)/lef/sg13g2_stdcell.lef \
		$(foreach sram,$(SRAMS),--lef $(SRAM_KIT)/lef/$(sram).lef) \
		--report $(BUILD)/route/congestion.rpt --summary $(BUILD)/route/summary.txt --out $(BUILD)/route/congestion_map.png
