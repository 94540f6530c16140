# Hand-off to the chip: views of the base and the respin, the respin's proofs, XOR and manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(BUILD)/handoff_views
HANDOFF_MODES := func scan_shift scan_capture
RESPIN_DB := $(RESPIN)/respin
RESPIN_EACH ?= $(BUILD)/respin_each

.PHONY: handoff handoff-first handoff-views handoff-clean

# make handoff delivers every database of the outline: the base and the first respin, and for the
# flight part the second respin in a folder of its own
handoff: handoff-first $(if $(SECOND_RESPIN),handoff-respin2)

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

$(HANDOFF_VIEWS)/respin/$(TOP).lef: $(HANDOFF_VIEWS)/respin/$(TOP).func.sdc ;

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

# one change's proof: hand-off folder, run folder, proof name, its patches and change files
define copy_proof_into
	mkdir -p $(1)/proofs/$(3)
	cp $(2)/equiv/report.json $(1)/proofs/$(3)/equivalence.json
	cp $(2)/equiv/equivalence.log $(1)/proofs/$(3)/equivalence.log
	cp $(2)/equiv/job.yaml $(1)/proofs/$(3)/equivalence_job.yaml
	cp $(2)/patch.log $(1)/proofs/$(3)/patch_check.log
	cp $(2)/plan.txt $(1)/proofs/$(3)/patch_cells.txt
	cp $(2)/respin/cells.txt $(1)/proofs/$(3)/spare_cells.txt
	cp $(2)/xor.txt $(1)/proofs/$(3)/xor.txt
	cp $(4) $(1)/proofs/$(3)/
endef
copy_proof = $(call copy_proof_into,$(HANDOFF),$(1),$(2),$(3))

# The folder is laid anew every time, and the manifest is written only once every proof and XOR
# has passed, so a folder without a manifest is never a hand-off.
handoff-first: $(HANDOFF_BASE) $(HANDOFF_RESPIN) $(HANDOFF_PROOFS) respin-each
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

# Second respin of the flight part: its database, netlist, views and constraints, change 3 alone
# on the base and all three changes together, and its XOR against the base. Its views are made
# as the first respin's are, from a folder of the shape that the view script reads.
RESPIN2_DB := $(RESPIN2)/respin
HANDOFF2 := $(BUILD)/handoff_respin2
HANDOFF2_VIEWS := $(HANDOFF_VIEWS)/respin2

$(HANDOFF2_VIEWS)/$(TOP).%.sdc: $(RESPIN2_DB)/$(TOP).def $(MODES_SDC) flow/handoff.tcl
	$(call mode_views,$(RESPIN2_DB))

$(HANDOFF2_VIEWS)/$(TOP).lef: $(HANDOFF2_VIEWS)/$(TOP).func.sdc ;

$(HANDOFF2_VIEWS)/views/$(TOP).%.lib: $(RESPIN2_DB)/$(TOP).def $(SDC) flow/views.tcl
	mkdir -p $(HANDOFF2_VIEWS)/final $(HANDOFF2_VIEWS)/views
	ln -sfn $(abspath $(RESPIN2_DB)/$(TOP).odb) $(HANDOFF2_VIEWS)/final/$(TOP).odb
	ln -sfn $(abspath $(RESPIN2_DB)/$(TOP).spef) $(HANDOFF2_VIEWS)/final/$(TOP).spef
	BUILD_DIR=$(HANDOFF2_VIEWS) VIEW_CORNER=$* $(LAYOUT) flow/views.tcl \
		> $(HANDOFF2_VIEWS)/views/views_$*.log 2>&1 || { tail -20 $(HANDOFF2_VIEWS)/views/views_$*.log; exit 1; }

$(HANDOFF2_VIEWS)/clock_latency.%.txt: $(HANDOFF2_VIEWS)/views/$(TOP).%.lib scripts/clock_latency.tcl
	BUILD_DIR=$(HANDOFF2_VIEWS) CORNER=$* REPORT=$@ $(LAYOUT) scripts/clock_latency.tcl > $(@D)/clock_latency_$*.log 2>&1 \
		|| { tail -20 $(@D)/clock_latency_$*.log; exit 1; }

$(HANDOFF2_VIEWS)/lef_compare.txt: $(BUILD)/views/$(TOP).lef $(HANDOFF2_VIEWS)/$(TOP).lef scripts/lef_compare.py
	python3 scripts/lef_compare.py $(word 1,$^) $(word 2,$^) --report $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@

HANDOFF_RESPIN2 := $(RESPIN2_DB)/$(TOP).gds $(HANDOFF2_VIEWS)/$(TOP).lef $(RESPIN2_DB)/$(TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF2_VIEWS)/views/$(TOP).$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF2_VIEWS)/$(TOP).$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF2_VIEWS)/clock_latency.$(corner).txt) \
	$(HANDOFF2_VIEWS)/lef_compare.txt

.PHONY: handoff-respin2

# The respin's proofs and the base's views come from the first hand-off's folder, which this one
# does not touch.
handoff-respin2: $(HANDOFF_RESPIN2) respin2 respin-each respin2-each
	rm -rf $(HANDOFF2)
	mkdir -p $(HANDOFF2)/respin2
	cp $(RESPIN2_DB)/$(TOP).gds $(RESPIN2_DB)/$(TOP).v $(RESPIN2_DB)/$(TOP).spef $(RESPIN2_DB)/scan_chains.txt $(HANDOFF2)/respin2/
	cp $(HANDOFF2_VIEWS)/$(TOP).lef $(HANDOFF2_VIEWS)/lef_compare.txt $(HANDOFF2)/respin2/
	for corner in $(VIEW_CORNERS); do cp $(HANDOFF2_VIEWS)/views/$(TOP).$$corner.lib $(HANDOFF2)/respin2/; done
	for mode in $(HANDOFF_MODES); do cp $(HANDOFF2_VIEWS)/$(TOP).$$mode.sdc $(HANDOFF2)/respin2/; done
	cat $(foreach corner,$(VIEW_CORNERS),$(HANDOFF2_VIEWS)/clock_latency.$(corner).txt) > $(HANDOFF2)/respin2/clock_latency.txt

	$(call copy_proof_into,$(HANDOFF2),$(RESPIN_EACH)/vcausal,vcausal,eco/vcausal.patch eco/vcausal.eco)
	$(call copy_proof_into,$(HANDOFF2),$(RESPIN_EACH)/underrun,underrun,eco/underrun.patch eco/underrun.eco)
	$(call copy_proof_into,$(HANDOFF2),$(RESPIN_EACH)/laneoff,laneoff,eco/laneoff.patch eco/laneoff.eco)
	$(call copy_proof_into,$(HANDOFF2),$(RESPIN2),all,eco/vcausal.patch eco/underrun.patch eco/laneoff.patch eco/laneoff.eco)
	cp $(RESPIN2)/xor.txt $(HANDOFF2)/xor.txt

	$(RESPIN_VERDICT) $(foreach proof,vcausal underrun laneoff all,$(HANDOFF2)/proofs/$(proof)/equivalence.json)
	for proof in vcausal underrun laneoff all; do \
	  grep -q '^PATCH EQUAL' $(HANDOFF2)/proofs/$$proof/patch_check.log || { echo "$$proof: patched base differs from the patched RTL"; exit 1; }; \
	  grep -q '^XOR EMPTY' $(HANDOFF2)/proofs/$$proof/xor.txt || { echo "$$proof: base layers differ"; exit 1; }; \
	done
	grep '^XOR ' $(HANDOFF2)/xor.txt; grep -q '^XOR EMPTY' $(HANDOFF2)/xor.txt
	tail -1 $(HANDOFF2)/respin2/lef_compare.txt

	python3 scripts/handoff_manifest.py $(HANDOFF2) --out $(HANDOFF2)/MANIFEST.txt
	head -2 $(HANDOFF2)/MANIFEST.txt

handoff-clean:
	rm -rf $(HANDOFF) $(HANDOFF_VIEWS) $(RESPIN_EACH) $(HANDOFF2)

clean: handoff-clean
