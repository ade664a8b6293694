# Langen-FFS build. Programs come from tools/flow.mk; results go to build/flow.
#
# A stage reruns when the contents of its inputs change. Each stage has a
# stamp holding the SHA-256 of its inputs, rewritten only when that differs,
# so a fresh checkout with new file times rebuilds nothing.

include tools/flow.mk

TOP := langen_ffs
BUILD := build/flow
export FLOW_BUILD := $(BUILD)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

DESIGN_JSON := design.json
DESIGN_LIST = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES ?= $(call DESIGN_LIST,files)
RTL_INCLUDES ?= $(call DESIGN_LIST,inc)
# A speed grade (FLOW_GRADE, set by flow/grade.mk) has its settings in
# flow/grade_NAME.tcl and its constraints in constraints/SDC_NAME.*.sdc, which
# source the part's; without one, the 1.0 GHz part
FLOW_GRADE ?=
export FLOW_GRADE
SDC_NAME ?= $(TOP)
FUNC_SDC := constraints/$(SDC_NAME).func.sdc
SHIFT_SDC := constraints/$(SDC_NAME).shift.sdc
GRADE_SETTINGS := $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(GRADE_EXTRA))
FLOW_SETTINGS := flow/config.tcl flow/common.tcl $(GRADE_SETTINGS)

NETLIST := $(BUILD)/synth/$(TOP).v
HIERARCHY := $(BUILD)/synth/$(TOP).hier.v
LAYOUT_STAGES := floorplan tapcell pdn scan_swap global_place scan_stitch detail_place
PLACED := $(BUILD)/detail_place.def
IMAGE := $(BUILD)/reports/$(TOP).png

.PHONY: all synth floorplan place image check-floorplan check-floorplan-cases equivalence rtl-proof signoff-function signoff-early signoff ci clean FORCE
all: place image

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.def
place: $(PLACED)
image: $(IMAGE)

# Stamp: $(call stamp,FILES) writes the hashes of FILES to the target only
# when they changed
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a step with its log, and show the end of the log when it fails
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

# Synthesis
$(STAMPS)/synth.sha256: FORCE
	@test -n "$(RTL_FILES)" || (echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1)
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/flow.mk flow/config.tcl $(GRADE_SETTINGS))

$(NETLIST): $(STAMPS)/synth.sha256
	$(call run,synth,$(SYNTH) $(BUILD)/synth $(FUNC_SDC) $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES))

# Layout stages, each from the checkpoint of the one before
floorplan_INPUT := $(NETLIST)
tapcell_INPUT := $(BUILD)/floorplan.def
pdn_INPUT := $(BUILD)/tapcell.def
scan_swap_INPUT := $(BUILD)/pdn.def
global_place_INPUT := $(BUILD)/scan_swap.def
scan_stitch_INPUT := $(BUILD)/global_place.def
detail_place_INPUT := $(BUILD)/scan_stitch.def

floorplan_TOOL := $(FLOORPLAN_TOOL)
tapcell_TOOL := $(TAPCELL_TOOL)
pdn_TOOL := $(PDN_TOOL)
scan_swap_TOOL := $(SCAN_SWAP_TOOL)
global_place_TOOL := $(GLOBAL_PLACE_TOOL)
scan_stitch_TOOL := $(SCAN_STITCH_TOOL)
detail_place_TOOL := $(DETAIL_PLACE_TOOL)

# Scan swap and stitch find the synchronizer modules in the hierarchical
# netlist, and timed stages read the constraints
scan_swap_EXTRA := $(HIERARCHY)
scan_stitch_EXTRA := $(HIERARCHY) $(FUNC_SDC)
global_place_EXTRA := $(FUNC_SDC)
detail_place_EXTRA := $(FUNC_SDC)

define layout_stage
$(STAMPS)/$(1).sha256: FORCE | $$($(1)_INPUT)
	$$(call stamp,$$($(1)_INPUT) $$($(1)_EXTRA) flow/$(1).tcl $(FLOW_SETTINGS) tools/flow.mk)

$(BUILD)/$(1).def: $(STAMPS)/$(1).sha256
	$$(call run,$(1),$$($(1)_TOOL) flow/$(1).tcl)
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# Picture of the placed design
$(STAMPS)/image.sha256: FORCE | $(PLACED)
	$(call stamp,$(PLACED) flow/image.tcl $(FLOW_SETTINGS) tools/flow.mk)

$(IMAGE): $(STAMPS)/image.sha256
	$(call run,image,$(IMAGE_TOOL) flow/image.tcl)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED)
	$(CHECK_TOOL) scripts/check_floorplan.tcl

# Each case spoils the placed design, names the check that must then fail on
# its "# expect:" line, and must make the whole check fail
CHECK_CASES := $(wildcard tests/cases/floorplan_*.tcl)
check-floorplan-cases: $(PLACED)
	@test -n "$(CHECK_CASES)" || (echo "no cases in tests/cases"; exit 1)
	@mkdir -p $(LOGS)
	@for edit in $(CHECK_CASES); do \
	    log=$(LOGS)/check_$$(basename $$edit .tcl).log; \
	    expect=$$(sed -n 's/^# expect: //p' $$edit); \
	    echo "case $$edit, expects $$expect to fail"; \
	    if CHECK_EDIT=$$edit $(CHECK_TOOL) scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "  the check passed"; exit 1; \
	    fi; \
	    grep "^FAIL $$expect:" $$log || (echo "  no FAIL $$expect in $$log"; exit 1); \
	done

# Netlist of the placed design and its equivalence with the RTL
PLACED_NETLIST := $(BUILD)/detail_place.v
$(STAMPS)/netlist.sha256: FORCE | $(PLACED)
	$(call stamp,$(PLACED) flow/netlist.tcl $(FLOW_SETTINGS) tools/flow.mk)

$(PLACED_NETLIST): $(STAMPS)/netlist.sha256
	$(call run,netlist,$(NETLIST_TOOL) flow/netlist.tcl)

equivalence: $(PLACED_NETLIST)
	$(EQUIVALENCE) $(PLACED_NETLIST) $(BUILD)/synth/stages $(BUILD)/eq

# The RTL against an earlier commit's (RTL_BASE), register by register, for
# a change that must keep every register and its function. The bad case
# spoils the new resampler and must fail.
RTL_BASE ?= 16bc7be
RTL_PROOF := build/rtl_proof
rtl-proof:
	@rm -rf $(RTL_PROOF)/base $(RTL_PROOF)/head $(RTL_PROOF)/bad
	@mkdir -p $(RTL_PROOF)/base $(RTL_PROOF)/head $(RTL_PROOF)/bad
	git archive $(RTL_BASE) rtl design.json | tar -x -C $(RTL_PROOF)/base
	cp -r rtl design.json $(RTL_PROOF)/head
	cp -r rtl design.json $(RTL_PROOF)/bad
	sed -i -f tests/cases/rtl_proof_mutant.sed $(RTL_PROOF)/bad/rtl/ffs_resample.sv
	@! cmp -s rtl/ffs_resample.sv $(RTL_PROOF)/bad/rtl/ffs_resample.sv || (echo "rtl-proof: the bad case changes nothing"; exit 1)
	CLOCKS=clk $(RTL_EQUIVALENCE) ffs_resample $(RTL_PROOF)/base $(RTL_PROOF)/head $(RTL_PROOF)/resample
	@echo "case tests/cases/rtl_proof_mutant.sed, expects the proof to fail"
	@if CLOCKS=clk $(RTL_EQUIVALENCE) ffs_resample $(RTL_PROOF)/base $(RTL_PROOF)/bad $(RTL_PROOF)/resample_bad \
	    > $(RTL_PROOF)/resample_bad.log 2>&1; then echo "  the proof passed"; exit 1; fi
	@tail -1 $(RTL_PROOF)/resample_bad.log
	@for file in $$(cd rtl && ls); do \
	    cmp -s rtl/$$file $(RTL_PROOF)/base/rtl/$$file || echo "rtl-proof: rtl/$$file differs from $(RTL_BASE)"; \
	done

# Sign-off: the function group while working, and the early run on the
# placed design. Each run gets its own folder, since a run empties it.
SIGNOFF_CONFIG := signoff/$(TOP).toml
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# Whole sign-off of the newest release, 1.6: release 1.3's layout rebuilt
# in build/g1g1, 1.4's spare-cell pools in build/s1g1 and 1.5's overrun flag
# in build/m1g1, the second metal-only change that puts the clock-gate
# forcing and the ring's handshake on a late reset in build/m2g1 with its
# hand-off views, the sign-off command on its configuration, then the own
# checks on the 1.6 layout (scripts/signoff_reset.sh). make signoff-1.5 signs
# off release 1.5, the overrun flag (scripts/signoff_metal.sh); make
# signoff-1.4 release 1.4, the spare-cell pools (scripts/signoff_spares.sh);
# make signoff-1.3 release 1.3, the 1.1 GHz grade (scripts/signoff_1g1.sh);
# make signoff-1.2 release 1.2, the 1.0 GHz part after its ECO
# (scripts/signoff_eco.sh); make signoff-1.1 release 1.1 alone
# (scripts/signoff.sh). SIGNOFF_JOBS sets the sign-off command's jobs.
SIGNOFF_JOBS ?= 4
.PHONY: signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5
signoff:
	scripts/signoff_reset.sh $(SIGNOFF_JOBS)

signoff-1.5:
	scripts/signoff_metal.sh $(SIGNOFF_JOBS)

signoff-1.4:
	scripts/signoff_spares.sh $(SIGNOFF_JOBS)

signoff-1.3:
	scripts/signoff_1g1.sh $(SIGNOFF_JOBS)

signoff-1.2:
	scripts/signoff_eco.sh $(SIGNOFF_JOBS)

signoff-1.1:
	scripts/signoff.sh $(SIGNOFF_JOBS)

# Continuous integration, the README's test command
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

# Back end: clock tree to GDS, hand-off views and the own checks
include flow/backend.mk

# Functional ECO after release 1.1: patches applied to a copy (make eco-src),
# the layout change on the 1.1 database, and its whole sign-off
include eco/eco.mk
include eco/layout.mk

# Release 1.5's overrun flag: patches on top of release 1.2's, in a copy
include eco/overrun.mk

# Release 1.6's reset-assertion change: patches on top of release 1.5's
include eco/reset.mk

# Speed grades of release 1.2's design: new layouts of the patched copy
include flow/grade.mk

# Spare-cell pools on the 1.1 GHz grade's final layout
include flow/spares.mk

# Metal-only change on the spares of 1.4: release 1.5's overrun flag
include flow/metal.mk

# Metal-only change on 1.5: release 1.6's late reset for the clock-gate
# forcing and the ring's handshake
include flow/reset_metal.mk
