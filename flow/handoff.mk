# Hand-off to the chip: views of the base and the respin, the respin's proofs, XOR and manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_MODES := func scan_shift scan_capture
RESPIN_DB := $(RESPIN)/respin
RESPIN_EACH ?= $(BUILD)/respin_each

.PHONY: handoff handoff-views handoff-clean

# constraints of each mode, one session a mode; the functional session also writes the abstract
define mode_views
	mkdir -p $(@D)
	$(LAYOUT_ENV) HANDOFF_DB=$(1)/$(TOP).odb HANDOFF_DIR=$(@D) HANDOFF_MODE=$* $(LAYOUT) flow/handoff.tcl \
		> $(@D)/handoff_$*.log 2>&1 || { tail -20 $(@D)/handoff_$*.log; exit 1; }
endef

$(HANDOFF_VIEWS)/base/$(TOP).%.sdc: $(FINAL)/$(TOP).def $(MODES_SDC) flow/handoff.tcl
	$(call mode_views,$(FINAL))

$(HANDOFF_VIEWS)/respin/$(TOP).%.sdc: $(RESPIN_DB)/$(TOP).def $(MODES_SDC) flow/handoff.tcl
	$(call mode_views,$(RESPIN_DB))

$(HANDOFF_VIEWS)/respin/$(TOP).lef: $(HANDOFF_VIEWS)/respin/$(TOP).func.sdc

# The view script reads the database and its parasitics from BUILD_DIR/final, so the respin's
# are linked into a folder of that shape and the base's views stay as they are.
$(HANDOFF_VIEWS)/respin/views/$(TOP).%.lib: $(RESPIN_DB)/$(TOP).def $(SDC) flow/views.tcl
	mkdir -p $(HANDOFF_VIEWS)/respin/final $(HANDOFF_VIEWS)/respin/views
	ln -sfn $(abspath $(RESPIN_DB)/$(TOP).odb) $(HANDOFF_VIEWS)/respin/final/$(TOP).odb
	ln -sfn $(abspath $(RESPIN_DB)/$(TOP).spef) $(HANDOFF_VIEWS)/respin/final/$(TOP).spef
	BUILD_DIR=$(HANDOFF_VIEWS)/respin VIEW_CORNER=$* $(LAYOUT) flow/views.tcl \
		> $(HANDOFF_VIEWS)/respin/views/views_$*.log 2>&1 || { tail -20 $(HANDOFF_VIEWS)/respin/views/views_$*.log; exit 1; }

# clock latency at the port registers, on each corner's view parasitics
$(HANDOFF_VIEWS)/base/clock_latency.%.txt: $(BUILD)/views/$(TOP).%.lib scripts/clock_latency.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(BUILD) CORNER=$* REPORT=$@ $(LAYOUT) scripts/clock_latency.tcl > $(@D)/clock_latency_$*.log 2>&1 \
		|| { tail -20 $(@D)/clock_latency_$*.log; exit 1; }

$(HANDOFF_VIEWS)/respin/clock_latency.%.txt: $(HANDOFF_VIEWS)/respin/views/$(TOP).%.lib scripts/clock_latency.tcl
	BUILD_DIR=$(HANDOFF_VIEWS)/respin CORNER=$* REPORT=$@ $(LAYOUT) scripts/clock_latency.tcl > $(@D)/clock_latency_$*.log 2>&1 \
		|| { tail -20 $(@D)/clock_latency_$*.log; exit 1; }

# The respin's pins and outline are frozen, so any difference but the pins' antenna data fails.
$(HANDOFF_VIEWS)/lef_compare.txt: $(BUILD)/views/$(TOP).lef $(HANDOFF_VIEWS)/respin/$(TOP).lef scripts/lef_compare.py
	python3 scripts/lef_compare.py $(word 1,$^) $(word 2,$^) --report $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

HANDOFF_BASE := $(BUILD)/views/$(TOP).gds $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(FINAL)/$(TOP).spef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP).$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/base/$(TOP).$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/base/clock_latency.$(corner).txt)
HANDOFF_RESPIN := $(RESPIN_DB)/$(TOP).gds $(HANDOFF_VIEWS)/respin/$(TOP).lef $(RESPIN_DB)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/respin/views/$(TOP).$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/respin/$(TOP).$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/respin/clock_latency.$(corner).txt) \
	$(HANDOFF_VIEWS)/lef_compare.txt
HANDOFF_PROOFS := $(RESPIN)/equiv/report.json $(RESPIN)/plan.txt $(RESPIN)/xor.txt

handoff-views: $(HANDOFF_BASE) $(HANDOFF_RESPIN)

# one change's proof: run folder, proof name, its patches and change files
define copy_proof
	mkdir -p $(HANDOFF)/proofs/$(2)
	cp $(1)/equiv/report.json $(HANDOFF)/proofs/$(2)/equivalence.json
	cp $(1)/equiv/equivalence.log $(HANDOFF)/proofs/$(2)/equivalence.log
	cp $(1)/equiv/job.yaml $(HANDOFF)/proofs/$(2)/equivalence_job.yaml
	cp $(1)/patch.log $(HANDOFF)/proofs/$(2)/patch_check.log
	cp $(1)/plan.txt $(HANDOFF)/proofs/$(2)/patch_cells.txt
	cp $(1)/respin/cells.txt $(HANDOFF)/proofs/$(2)/spare_cells.txt
	cp $(1)/xor.txt $(HANDOFF)/proofs/$(2)/xor.txt
	cp $(3) $(HANDOFF)/proofs/$(2)/
endef

# The folder is laid anew every time, and the manifest is written only once every proof and XOR
# has passed, so a folder without a manifest is never a hand-off.
handoff: $(HANDOFF_BASE) $(HANDOFF_RESPIN) $(HANDOFF_PROOFS) respin-each
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/base $(HANDOFF)/respin

	# base
	cp $(BUILD)/views/$(TOP).gds $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v $(FINAL)/$(TOP).spef $(HANDOFF)/base/
	for corner in $(VIEW_CORNERS); do cp $(BUILD)/views/$(TOP).$$corner.lib $(HANDOFF)/base/; done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF_VIEWS)/base/$(TOP).$$mode.sdc $(HANDOFF)/base/; done
	cat $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/base/clock_latency.$(corner).txt) > $(HANDOFF)/base/clock_latency.txt
	cp $(BUILD)/place/scan_chains.txt $(HANDOFF)/base/
	python3 scripts/pin_table.py --each $(BUILD)/views/$(TOP).lef > $(HANDOFF)/base/pins.rst

	# respin
	cp $(RESPIN_DB)/$(TOP).gds $(RESPIN_DB)/$(TOP).v $(RESPIN_DB)/$(TOP).spef $(RESPIN_DB)/scan_chains.txt $(HANDOFF)/respin/
	cp $(HANDOFF_VIEWS)/respin/$(TOP).lef $(HANDOFF_VIEWS)/lef_compare.txt $(HANDOFF)/respin/
	for corner in $(VIEW_CORNERS); do cp $(HANDOFF_VIEWS)/respin/views/$(TOP).$$corner.lib $(HANDOFF)/respin/; done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF_VIEWS)/respin/$(TOP).$$mode.sdc $(HANDOFF)/respin/; done
	cat $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/respin/clock_latency.$(corner).txt) > $(HANDOFF)/respin/clock_latency.txt

	# proofs and XOR
	$(call copy_proof,$(RESPIN_EACH)/vcausal,vcausal,eco/vcausal.patch eco/vcausal.eco)
	$(call copy_proof,$(RESPIN_EACH)/underrun,underrun,eco/underrun.patch eco/underrun.eco)
	$(call copy_proof,$(RESPIN),both,$(RESPIN_PATCHES) $(RESPIN_CHANGES))
	cp $(RESPIN)/xor.txt $(HANDOFF)/xor.txt

	# checks
	$(RESPIN_VERDICT) $(foreach proof,vcausal underrun both,$(HANDOFF)/proofs/$(proof)/equivalence.json)
	for proof in vcausal underrun both; do \
	  grep -q '^PATCH EQUAL' $(HANDOFF)/proofs/$$proof/patch_check.log || { echo "$$proof: patched base differs from the patched RTL"; exit 1; }; \
	  grep -q '^XOR EMPTY' $(HANDOFF)/proofs/$$proof/xor.txt || { echo "$$proof: base layers differ"; exit 1; }; \
	done
	grep '^XOR ' $(HANDOFF)/xor.txt; grep -q '^XOR EMPTY' $(HANDOFF)/xor.txt
	tail -1 $(HANDOFF)/respin/lef_compare.txt

	python3 scripts/handoff_manifest.py $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt
	head -2 $(HANDOFF)/MANIFEST.txt

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_VIEWS) $(RESPIN_EACH)

clean: handoff-clean
