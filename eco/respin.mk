# Metal-only respin: patched RTL, changed logic on spare cells of the routed base database,
# equivalence, base-layer XOR, testbench and sign-off.
ifndef RESPIN_MK
RESPIN_MK := 1

include tools/eco.mk

RESPIN ?= $(BUILD)/respin
RESPIN_BASE ?= $(BUILD)/final
# the database whose base layers the respin's GDS must keep
RESPIN_XOR_BASE ?= $(RESPIN_BASE)
RESPIN_RTL_SOURCE ?= rtl
RESPIN_CHAINS ?= $(BUILD)/place/scan_chains.txt
RESPIN_PATCHES ?= eco/vcausal.patch eco/underrun.patch
RESPIN_CHANGES ?= eco/vcausal.eco eco/underrun.eco
RESPIN_BENCH_PATCH ?= eco/bench.patch
RESPIN_LEVEL ?= $(LEVEL)_respin
RESPIN_DESIGN ?= designs/$(RESPIN_LEVEL).json
RESPIN_BENCH_LOGS ?= $(RESPIN)/bench
RESPIN_SIGNOFF_OUT ?= respin
RESPIN_RTL = $(addprefix $(RESPIN)/,$(RTL))
RESPIN_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# STATUS is the only register that the random vectors would almost never address
RESPIN_CHOICES := --choices apb_paddr=0x000,0x004,0x008,0x00c,0x010,0x014,0x10c,0x80c
RESPIN_KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
	  RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(sram).v)
RESPIN_MERGE = $(PYTHON_EXE) scripts/merge_gds.py --top $(TOP) --map $(KIT)/sg13g2.map \
	--lef $(KIT)/lef/sg13g2_tech.lef --lef $(KIT)/lef/sg13g2_stdcell.lef --gds $(KIT)/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(SRAMS),--lef $(SRAM_KIT)/lef/$(sram).lef --gds $(SRAM_KIT)/gds/$(sram).gds)

.PHONY: respin respin-rtl respin-synth respin-layout respin-equiv respin-xor respin-bench respin-cases \
	respin-scan-shift respin-fourstate respin-fourstate-check respin-change-report respin-change-picture respin-each respin-signoff respin-xor-check respin-patch-check

respin: respin-equiv respin-xor respin-bench respin-scan-shift

# patched copies of the frozen RTL and testbench
respin-rtl: $(RESPIN)/rtl/.patched $(RESPIN)/tb/.patched

$(RESPIN)/rtl/.patched: $(RESPIN_PATCHES) $(addprefix $(RESPIN_RTL_SOURCE)/,$(notdir $(RTL)))
	rm -rf $(RESPIN)/rtl && mkdir -p $(RESPIN)/rtl
	cp $(addprefix $(RESPIN_RTL_SOURCE)/,$(notdir $(RTL))) $(RESPIN)/rtl/
	for patch in $(RESPIN_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(RESPIN) < $$patch || exit 1; done
	touch $@

$(RESPIN)/tb/.patched: $(RESPIN_BENCH_PATCH) tb/mortirolo_bpc_tb.sv
	rm -rf $(RESPIN)/tb && mkdir -p $(RESPIN)/tb
	cp tb/mortirolo_bpc_tb.sv $(RESPIN)/tb/
	for patch in $(RESPIN_BENCH_PATCH); do patch -p1 -s --no-backup-if-mismatch -d $(RESPIN) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, the reference for the changed logic and for equivalence
respin-synth: $(RESPIN)/synth/$(TOP).v

$(RESPIN)/synth/$(TOP).v: $(RESPIN)/rtl/.patched $(SDC) tools/synth.tcl
	rm -rf $(RESPIN)/synth && mkdir -p $(RESPIN)/synth
	$(RESPIN_SYNTHESIZE) $(RESPIN)/synth $(SDC) $(RESPIN_RTL) > $(RESPIN)/synth/synth.log 2>&1 || { tail -20 $(RESPIN)/synth/synth.log; exit 1; }

# The changed logic is listed first: compare points of the patched RTL that the base netlist
# lacks or computes otherwise. The changes' cells must then make the base equal to it.
$(RESPIN)/plan.txt: $(RESPIN)/synth/$(TOP).v $(RESPIN_BASE)/$(TOP).v $(RESPIN_CHANGES) eco/netlist_patch.py
	python3 eco/netlist_patch.py --liberty $(RESPIN_LIBERTY) $(RESPIN_CHOICES) diff $< $(RESPIN_BASE)/$(TOP).v \
		--report $(RESPIN)/changed.txt > $(RESPIN)/changed.log
	python3 eco/netlist_patch.py --liberty $(RESPIN_LIBERTY) $(RESPIN_CHOICES) diff $< $(RESPIN_BASE)/$(TOP).v \
		$(foreach change,$(RESPIN_CHANGES),--patch $(change)) --plan $@.new --report $(RESPIN)/patched.txt \
		> $(RESPIN)/patch.log 2>&1 || { tail -20 $(RESPIN)/patch.log; exit 1; }
	mv $@.new $@

# spare cells wired in metal on the routed base database
respin-layout: $(RESPIN)/respin/$(TOP).gds

$(RESPIN)/respin/$(TOP).def: $(RESPIN)/plan.txt flow/eco_respin.tcl $(RESPIN_BASE)/$(TOP).odb $(RESPIN_CHAINS)
	mkdir -p $(RESPIN)/respin
	RESPIN_DIR=$(RESPIN)/respin RESPIN_BASE=$(RESPIN_BASE)/$(TOP).odb RESPIN_PLAN=$< RESPIN_CHAINS=$(RESPIN_CHAINS) \
		RESPIN_THREADS=4 BUILD_DIR=$(BUILD) $(RESPIN_LAYOUT) flow/eco_respin.tcl > $(RESPIN)/respin/respin.log 2>&1 \
		|| { tail -20 $(RESPIN)/respin/respin.log; exit 1; }

$(RESPIN)/respin/$(TOP).v: $(RESPIN)/respin/$(TOP).def ;

$(RESPIN)/respin/$(TOP).gds: $(RESPIN)/respin/$(TOP).def scripts/merge_gds.py
	$(RESPIN_MERGE) --def $< --out $@ > $(RESPIN)/respin/gds.log 2>&1 || { cat $(RESPIN)/respin/gds.log; rm -f $@; exit 1; }

# equivalence of the respin netlist with the patched RTL
respin-equiv: $(RESPIN)/equiv/report.json

$(RESPIN)/equiv/report.json: $(RESPIN)/respin/$(TOP).v $(RESPIN)/synth/$(TOP).v tools/eco_equiv.sh
	$(RESPIN_EQUIV) $(RESPIN)/equiv $< $(RESPIN)/synth/stages $(RESPIN_RTL) > $(RESPIN)/equiv.log 2>&1 \
		|| { tail -5 $(RESPIN)/equiv.log; exit 1; }

# layers below Metal1 against the base GDS
respin-xor: $(RESPIN)/xor.txt

$(RESPIN)/xor.txt: $(RESPIN_XOR_BASE)/$(TOP).gds $(RESPIN)/respin/$(TOP).gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py $(RESPIN_XOR_BASE)/$(TOP).gds $(RESPIN)/respin/$(TOP).gds --top $(TOP) --report $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

# Every run of the respin's bench in its design file, one after the other, at the design file's
# core period as sign-off runs them: the base runs with STATUS bit 3 checked, and the respin cases.
# The patched bench includes eco/respin_bench.svh. A run passes only when the simulator exits 0,
# which a failed assertion or $error prevents, and its last line is BENCH PASS.
respin-bench: $(RESPIN)/rtl/.patched $(RESPIN)/tb/.patched eco/respin_bench.svh $(RESPIN_DESIGN)
	mkdir -p $(RESPIN_BENCH_LOGS)
	printf '%s\n' $(RESPIN_RTL) +incdir+eco $(RESPIN)/tb/mortirolo_bpc_tb.sv $(RESPIN_KIT_MODELS) > $(RESPIN_BENCH_LOGS)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(RESPIN_DESIGN) \
		> $(RESPIN_BENCH_LOGS)/runs.txt
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(RESPIN_DESIGN)); \
	failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/+//g; s/ /,/g'); \
	  log=$(RESPIN_BENCH_LOGS)/$$name.log; \
	  $(RESPIN_SIMULATE) $(RESPIN_BENCH_LOGS)/files.f $$run +period_ns=$$period > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$name: $$(grep -h '^FIGURE' $$log | tr '\n' ' ')BENCH PASS"; \
	  else \
	    echo "$$name: BENCH FAIL"; grep -v warning $$log | tail -5; failed=1; \
	  fi; \
	done < $(RESPIN_BENCH_LOGS)/runs.txt; \
	exit $$failed

# every chain shifted through, with the new flops in place
respin-scan-shift: $(RESPIN)/respin/$(TOP).v scripts/scan_shift.py
	python3 scripts/scan_shift.py --chains $(RESPIN)/respin/scan_chains.txt --netlist $< \
		--liberty $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(foreach model,$(SRAM_MODELS) scripts/scan_shift_gate.v,--model $(model)) \
		--work $(RESPIN)/scan_shift --simulator "$(RESPIN_SCAN_SIM)"

# four-state run of the respin netlist, with the change's flops known after each reset alone
respin-fourstate: $(RESPIN)/respin/$(TOP).v scripts/fourstate_tb.sv scripts/gate_pins.py
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) respin-fourstate-check

respin-fourstate-check:
	mkdir -p $(RESPIN)/fourstate
	python3 scripts/gate_pins.py --netlist $(RESPIN)/respin/$(TOP).v --out $(RESPIN)/fourstate/fourstate_gates.svh
	{ echo "// generated from $(RESPIN)/respin/cells.txt: the flops of the change"; \
	  echo "task automatic sample_watched_flops();"; \
	  awk '$$3 ~ /sdfrbpq/ { printf "    note_flop(\"%s\", dut.%s.Q);\n", $$1, $$2 }' $(RESPIN)/respin/cells.txt; \
	  echo "endtask"; } > $(RESPIN)/fourstate/fourstate_flops.svh
	grep -q note_flop $(RESPIN)/fourstate/fourstate_flops.svh
	$(FOURSTATE_SIM) +define+WATCH_FLOPS $(call FOURSTATE_INCLUDE,$(RESPIN)/fourstate) scripts/fourstate_tb.sv $(RESPIN)/respin/$(TOP).v \
		$(CELL_MODELS) $(SRAM_MODELS) > $(RESPIN)/fourstate/fourstate.log 2>&1 || { tail -20 $(RESPIN)/fourstate/fourstate.log; exit 1; }
	grep '^FOURSTATE' $(RESPIN)/fourstate/fourstate.log | tail -4
	grep -q '^FOURSTATE PASS' $(RESPIN)/fourstate/fourstate.log

# the change's nets, clock leaves and paths on sign-off's parasitics, after make respin-signoff
RESPIN_SIGNOFF_SPEF = $(BUILD)/signoff/$(RESPIN_SIGNOFF_OUT)/parasitics
respin-change-report:
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  DB=$(RESPIN)/respin/$(TOP).odb SPEF=$(RESPIN_SIGNOFF_SPEF)/$${corner#*:}.spef CELLS=$(RESPIN)/respin/cells.txt \
	    CORNER=$${corner%%:*} REPORT=$(RESPIN)/change_$${corner%%:*}.txt BUILD_DIR=$(BUILD) \
	    $(RESPIN_LAYOUT) scripts/change_report.tcl > $(RESPIN)/change_$${corner%%:*}.log 2>&1 \
	    || { tail -5 $(RESPIN)/change_$${corner%%:*}.log; exit 1; }; \
	  tail -1 $(RESPIN)/change_$${corner%%:*}.txt; \
	done

respin-cases:
	python3 model/gen_respin.py
	python3 model/bpc_model.py check

# each change alone, on its own copy
RESPIN_EACH ?= $(BUILD)/respin_each

respin-each:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f eco/respin.mk RESPIN=$(RESPIN_EACH)/vcausal \
		RESPIN_PATCHES=eco/vcausal.patch RESPIN_CHANGES=eco/vcausal.eco respin-equiv respin-xor
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f eco/respin.mk RESPIN=$(RESPIN_EACH)/underrun \
		RESPIN_PATCHES=eco/underrun.patch RESPIN_CHANGES=eco/underrun.eco respin-equiv respin-xor

# The XOR and the patch check on the files as they stand, without remaking them. Sign-off's
# faults run them on a damaged copy of the build.
respin-xor-check:
	$(PYTHON_EXE) scripts/gds_xor.py $(RESPIN_XOR_BASE)/$(TOP).gds $(RESPIN)/respin/$(TOP).gds --top $(TOP) --report $(RESPIN)/xor_check.txt

respin-patch-check:
	python3 eco/netlist_patch.py --liberty $(RESPIN_LIBERTY) $(RESPIN_CHOICES) diff $(RESPIN)/synth/$(TOP).v $(RESPIN_BASE)/$(TOP).v \
		$(foreach change,$(RESPIN_CHANGES),--patch $(change)) --plan $(RESPIN)/plan_check.txt --report $(RESPIN)/patch_check.txt

respin-signoff: respin-layout $(RESPIN)/rtl/.patched $(RESPIN)/tb/.patched
	$(SIGNOFF_WHOLE) signoff/$(RESPIN_LEVEL).toml -D base=$(RESPIN_XOR_BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(RESPIN_SIGNOFF_OUT)

# Second metal-only respin of the flight part: change 3 (lane isolation) on the routed database of
# the first respin, whose changes 1 and 2 it keeps. Its base layers are held to the base's GDS.
RESPIN2 ?= $(BUILD)/respin2
RESPIN2_VARS = RESPIN=$(RESPIN2) RESPIN_BASE=$(RESPIN)/respin RESPIN_XOR_BASE=$(RESPIN_BASE) \
	RESPIN_CHAINS=$(RESPIN)/respin/scan_chains.txt RESPIN_LEVEL=$(LEVEL)_respin2 RESPIN_SIGNOFF_OUT=respin2 \
	RESPIN_PATCHES="eco/vcausal.patch eco/underrun.patch eco/laneoff.patch" RESPIN_CHANGES=eco/laneoff.eco \
	RESPIN_BENCH_PATCH="eco/bench.patch eco/laneoff_bench.patch"
RESPIN2_SOURCES := $(addprefix respin2-,rtl synth bench)
RESPIN2_LAYOUTS := respin2 $(addprefix respin2-,layout equiv xor scan-shift fourstate signoff change-report change-picture)
# the change's cells and nets on the routed layout, for the documents
respin-change-picture: $(RESPIN)/respin/$(TOP).def $(RESPIN)/respin/cells.txt scripts/change_picture.py
	$(PYTHON_EXE) scripts/change_picture.py --def $(RESPIN)/respin/$(TOP).def --cells $(RESPIN)/respin/cells.txt \
		--lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),--lef $(SRAM_KIT)/lef/$(sram).lef) \
		--title "$(RESPIN_LEVEL): the cells of $(notdir $(RESPIN_CHANGES)) and the nets that they drive" --out $(RESPIN)/change.png

# the checks on the files as they stand, for sign-off's faults
RESPIN2_CHECKS := $(addprefix respin2-,xor-check patch-check fourstate-check)

.PHONY: $(RESPIN2_SOURCES) $(RESPIN2_LAYOUTS) $(RESPIN2_CHECKS) respin2-each

$(RESPIN2_SOURCES) $(RESPIN2_CHECKS):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(RESPIN2_VARS) $(subst respin2,respin,$@)

# These start from the first respin's routed database. Each is a make of its own on the second
# respin's files, so run them one at a time, never two in one parallel make.
$(RESPIN2_LAYOUTS): respin-layout
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(RESPIN2_VARS) $(subst respin2,respin,$@)

# change 3 alone on the base database, the proof of its logic without changes 1 and 2
respin2-each:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) RESPIN=$(RESPIN_EACH)/laneoff \
		RESPIN_PATCHES=eco/laneoff.patch RESPIN_CHANGES=eco/laneoff.eco respin-equiv respin-xor

endif
