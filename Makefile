# Mortirolo-BPC build: synthesis through placement, checks and sign-off

TOP := mortirolo_bpc
# The level names the outline: mortirolo_bpc as released, or the compact derivative in build/compact.
# Each has its metal-only respin, LEVEL_respin.
LEVEL ?= mortirolo_bpc
OUTLINES := mortirolo_bpc mortirolo_bpc_compact
ifeq ($(filter $(LEVEL),$(OUTLINES)),)
$(error LEVEL must be one of $(OUTLINES))
endif
BUILD := $(if $(filter mortirolo_bpc_compact,$(LEVEL)),build/compact,build)
# the flight part alone has a second respin
SECOND_RESPIN := $(filter mortirolo_bpc,$(LEVEL))
PIN_TABLE := $(if $(filter mortirolo_bpc_compact,$(LEVEL)),flow/compact_pins.tcl,flow/frozen_pins.tcl)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc
MODES_SDC := constraints/func.sdc constraints/scan_shift.sdc constraints/scan_capture.sdc
SETTINGS := flow/settings.tcl
# Sign-off runs the project's own checks (its [[fault]] commands are make targets) with the
# project's defaults. Make hands the variables set on its command line to every command that it
# runs, in MAKEFLAGS and in the environment, so both are cleared: inside make respin2-signoff,
# RESPIN=build/respin2 and RESPIN_BASE=build/respin/respin reached the second respin's faults,
# whose patch check then compared the netlist with itself and whose XOR check took the first
# respin's GDS as its base.
COMMAND_LINE_VARIABLES = $(sort $(foreach word,$(MAKEOVERRIDES),$(if $(findstring =,$(word)),$(firstword $(subst :, ,$(subst =, ,$(word)))))))
SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,$(COMMAND_LINE_VARIABLES)) signoff

# Memory plan of make signoff. Two or three whole sign-off runs side by side held up to 43 GB of
# the 48 GB here, and beside an extra-rules DRC run the kernel killed one (run record "Release 1.4:
# second respin"). A whole run therefore waits for the one sign-off slot, so the five runs follow
# each other, while the other outline's layout stages and own checks go on beside the run that
# holds the slot. Partial runs (CI, --only) don't take the slot.
SIGNOFF_SLOT = flock $(CURDIR)/build/.signoff_slot
SIGNOFF_JOBS ?= 12
SIGNOFF_WHOLE = $(SIGNOFF_SLOT) $(SIGNOFF) run

include tools/tools.mk

.PHONY: all synth floorplan pdn spares place picture check-floorplan ci-flow equivalence early early-respin early-respin2 signoff signoff-level clean FORCE ci ci-level model-check bench units
.DELETE_ON_ERROR:

all: place

# Stages redo when the content of their inputs changes, not their dates. Each stamp holds the
# hashes of its inputs and of its own sections of the settings (from its heading, a comment of one
# word, to the next), and is rewritten only on a change.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); for part in $(1); do sed -n "/^# $$part$$/,/^# [a-z]*$$/p" $(SETTINGS); done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

LAYOUT_ENV = LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth/$(TOP).v LAYOUT_THREADS=$(THREADS)

# synthesis
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/stamps/synth: $(RTL) $(SDC) design.json tools/synth.tcl tools/tools.mk FORCE
	$(call stamp)

$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mkdir -p $(BUILD)/synth/units
	SYNTH_KEEP_UNITS=1 $(SYNTHESIZE) $(BUILD)/synth/units $(SDC) $(RTL) > $(BUILD)/synth/units/synth.log 2>&1
	python3 scripts/unit_cells.py $(BUILD)/synth/units/$(TOP).v > $(BUILD)/synth/units.txt

# floorplan, power grid, spares, placement
floorplan: $(BUILD)/floorplan/$(TOP).def
pdn: $(BUILD)/pdn/$(TOP).def
spares: $(BUILD)/spares/$(TOP).def
place: $(BUILD)/place/$(TOP).def

$(BUILD)/stamps/floorplan: $(BUILD)/synth/$(TOP).v $(SDC) flow/floorplan.tcl $(PIN_TABLE) flow/scan.tcl FORCE
	$(call stamp,design kit floorplan scan views)

$(BUILD)/stamps/pdn: $(BUILD)/floorplan/$(TOP).def flow/pdn.tcl FORCE
	$(call stamp,design kit power views)

$(BUILD)/stamps/spares: $(BUILD)/pdn/$(TOP).def flow/spares.tcl FORCE
	$(call stamp,design kit floorplan spares views)

$(BUILD)/stamps/place: $(BUILD)/spares/$(TOP).def $(SDC) flow/place.tcl flow/scan.tcl flow/respin_reserve.tcl flow/causal_spares.tcl FORCE
	$(call stamp,design kit spares scan placement clock views)

$(BUILD)/%/$(TOP).def: $(BUILD)/stamps/%
	mkdir -p $(BUILD)/$*
	$(LAYOUT_ENV) $(LAYOUT) flow/$*.tcl > $(BUILD)/$*/$*.log 2>&1 || { tail -20 $(BUILD)/$*/$*.log; exit 1; }

picture: $(BUILD)/place/placed.png

$(BUILD)/place/placed.png: $(BUILD)/place/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD) STAGE=place IMAGE=$@ openroad -exit -no_splash flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# checks
check-floorplan: place
	python3 scripts/check_floorplan.py --build $(BUILD) --level $(LEVEL)

ci-flow: place
	$(CHECK_LOGS) $(BUILD)/synth/synth.log $(BUILD)/floorplan/floorplan.log $(BUILD)/pdn/pdn.log $(BUILD)/spares/spares.log $(BUILD)/place/place.log
	@if [ -s $(BUILD)/place/check_setup.txt ]; then echo "unconstrained or unclocked endpoints:"; head -20 $(BUILD)/place/check_setup.txt; exit 1; fi
	@if [ -s $(BUILD)/place/unpowered.txt ]; then echo "supply pins on no net:"; head -20 $(BUILD)/place/unpowered.txt; exit 1; fi
	python3 scripts/check_floorplan.py --build $(BUILD) --level $(LEVEL)

equivalence: $(BUILD)/place/$(TOP).def
	$(EQUIVALENCE) $(BUILD)/equivalence $(BUILD)/synth/$(TOP).v $(BUILD)/synth/stages $(BUILD)/place/$(TOP).v $(RTL)

early: $(BUILD)/place/$(TOP).def
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

# The respins are never placed on their own, so their early runs take the synthesized patched RTL.
early-respin: respin-synth
	$(SIGNOFF) run signoff/$(LEVEL)_respin.toml --early $(RESPIN)/synth/$(TOP).v --out $(BUILD)/signoff/early_respin

# the second respin exists for the flight part alone
early-respin2: respin2-synth
	$(SIGNOFF) run signoff/$(LEVEL)_respin2.toml --early $(RESPIN2)/synth/$(TOP).v --out $(BUILD)/signoff/early_respin2

# what CI runs on every landing: the bench once, since both outlines have the same RTL, and the
# flow through placement, equivalence and the early sign-off of every level
ci: model-check bench units
	$(MAKE) ci-level LEVEL=mortirolo_bpc
	$(MAKE) ci-level LEVEL=mortirolo_bpc_compact

ci-level: ci-flow equivalence early early-respin $(if $(SECOND_RESPIN),early-respin2)

model-check:
	python3 model/bpc_model.py check
	python3 model/selftest.py
	@mkdir -p $(BUILD)
	@if python3 model/selftest.py --corrupt > $(BUILD)/selftest_corrupt.log 2>&1; then \
	  echo "the self-test passed a corrupted stream"; exit 1; fi

bench:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

units:
	python3 tb/unit/bpc_mq_run.py --quick --build $(CURDIR)/$(BUILD)/units/mq
	python3 tb/unit/bpc_lane_run.py --work $(CURDIR)/$(BUILD)/units/lane mixed r2_sequence
	python3 tb/unit/bpc_lane_cycles_run.py --work $(CURDIR)/$(BUILD)/units/lane_cycles
	python3 tb/unit/bpc_scaler_run.py --work $(CURDIR)/$(BUILD)/units/scaler
	python3 tb/unit/bpc_regs_run.py --work $(CURDIR)/$(BUILD)/units/regs
	python3 tb/mortirolo_bpc_checks_run.py --work $(CURDIR)/$(BUILD)/units/checks

# clock tree, routing, final database, GDS and hand-off views
-include flow/backend.mk

-include eco/respin.mk

# hand-off of both databases to the chip
-include flow/handoff.mk

# every level from a clean checkout to GDS, the sign-off command and the project's own checks
# (SIGNOFF_FLAGS=--release judges every configuration by the release bars; make -j2 signoff builds
# the two outlines side by side, each in its own build folder, with one whole sign-off run at a time)
signoff:
	$(MAKE) -k $(addprefix signoff-outline-,$(OUTLINES))

signoff-outline-%:
	$(MAKE) signoff-level LEVEL=$*

# One outline, its base and its respin, and for the flight part the second respin. A step that
# fails doesn't stop the others, and the make ends with an error that names every failed step and
# its exit code (137 is a run killed by the kernel). The second respin's targets are called one at
# a time, because each is a make of its own on the same files: given to one make with a free job
# slot, two of them patched the same RTL copy at once and both failed.
signoff-level: gds views
	status=0; \
	step() { "$$@" || { code=$$?; echo "make signoff, $(LEVEL): $$* ended with exit $$code"; status=1; }; }; \
	step $(SIGNOFF_WHOLE) signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full; \
	step $(MAKE) backend-checks; \
	step $(MAKE) respin respin-signoff; \
	if [ -n "$(SECOND_RESPIN)" ]; then \
	  step $(MAKE) respin2; \
	  step $(MAKE) respin2-fourstate; \
	  step $(MAKE) respin2-signoff; \
	  step $(MAKE) respin2-change-report; \
	fi; \
	step $(MAKE) handoff; \
	if [ $$status -ne 0 ]; then echo "make signoff, $(LEVEL): failed, see the steps above"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/spares $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views \
	  $(BUILD)/stamps $(BUILD)/equivalence $(BUILD)/signoff/early $(BUILD)/respin

FORCE:
