# Release 1.5: the overrun flag of the patched copy in build/m1g1/src (make
# overrun-src), built from release 1.4's spare cells by a metal-only change
# in build/m1g1. flow/metal_eco.tcl moves the pins of the change list
# (METAL_CHANGES) on 1.4's final database, and its result becomes stage final
# of build/m1g1/backend, which takes the back end's hand-off rules in a make
# of its own. Programs come from tools/spares.mk. Included by the Makefile
# after flow/spares.mk.
#
#   make overrun-synth     synthesis of the patched copy at the grade
#   make metal-handoff     the metal stage, hand-off views and spare table
#   make metal-checks      the own checks on the 1.5 layout

METAL_CHANGES ?= flow/overrun_changes.tcl
METAL_BUILD := $(OVERRUN_BUILD)
METAL_BACKEND := $(METAL_BUILD)/backend
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_LOGS := $(METAL_BACKEND)/logs
METAL_STAGE := $(METAL_BACKEND)/metal_eco.def
METAL_FINAL := $(METAL_BACKEND)/final.def
METAL_HANDOFF := $(METAL_BACKEND)/handoff
METAL_RECORD := $(METAL_BACKEND)/reports/metal_eco_changes.txt
METAL_ENV := env FLOW_GRADE=$(GRADE) FLOW_BUILD=$(GRADE_BUILD)/flow BACKEND_BUILD=$(METAL_BACKEND)

# The back end's rules on the 1.5 folder. final.def is a copy of the metal
# stage, so -o keeps the eco and finish stages from running there.
METAL_MAKE = $(MAKE) --no-print-directory -o $(METAL_FINAL) FLOW_GRADE=$(GRADE) SDC_NAME=$(TOP)_$(GRADE) \
    DESIGN_JSON=$(ECO_SRC)/design.json BUILD=$(GRADE_BUILD)/flow BACKEND=$(METAL_BACKEND) \
    GRADE_EXTRA=$(GRADE_DIE_PINS)

define metal_run
	@mkdir -p $(METAL_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(METAL_LOGS)/$(1).log 2>&1 || (tail -30 $(METAL_LOGS)/$(1).log; exit 1)
endef

.PHONY: overrun-synth metal-handoff metal-table metal-checks metal-check-base metal-check-floorplan \
    metal-check-floorplan-case metal-clock-report metal-check-hold-cells metal-check-vt metal-scan-flush \
    metal-scan-flush-case metal-check-pool

# Synthesis of the patched copy, sign-off's netlist for 1.5, and the copy's
# design description at the grade
overrun-synth: overrun-src
	$(GRADE_MAKE) DESIGN_JSON=$(OVERRUN_SRC)/design.json BUILD=$(OVERRUN_BUILD)/flow synth
	$(MAKE) --no-print-directory $(OVERRUN_DESIGN)

# Metal stage on 1.4's final database
$(METAL_STAMPS)/metal_eco.sha256: FORCE
	@test -f $(SPARES_FINAL) || { echo "metal eco: no $(SPARES_FINAL) (make spares-handoff)"; exit 1; }
	@test -f $(METAL_CHANGES) || { echo "metal eco: no change list $(METAL_CHANGES)"; exit 1; }
	$(call stamp,$(SPARES_FINAL) $(METAL_CHANGES) flow/metal_eco.tcl $(SPARES_SETTINGS))

# A rerun first removes every file made from the last one, since the
# hand-off make takes final.def as up to date and would keep stale views.
# 1.4's hold-buffer lists are kept beside the stage, which adds none.
$(METAL_STAGE): $(METAL_STAMPS)/metal_eco.sha256
	@rm -rf $(METAL_HANDOFF) $(METAL_BACKEND)/reports $(METAL_BACKEND)/scan $(METAL_BACKEND)/hold_cells \
	    $(METAL_BACKEND)/power_sources.toml $(METAL_BACKEND)/final.* $(METAL_BACKEND)/metal_eco.* \
	    $(METAL_BACKEND)/metal_eco_failed.*
	@mkdir -p $(METAL_BACKEND)/hold_cells
	@for list in $(SPARES_BACKEND)/hold_cells/*.txt; do cp $$list $(METAL_BACKEND)/hold_cells/base_$$(basename $$list); done
	@mkdir -p $(METAL_LOGS)
	@echo "metal eco: $(METAL_ENV) METAL_ECO_BASE=$(SPARES_BACKEND) METAL_ECO_CHANGES=$(METAL_CHANGES) $(METAL_ECO_TOOL) flow/metal_eco.tcl"
	@$(METAL_ENV) METAL_ECO_BASE=$(SPARES_BACKEND) METAL_ECO_CHANGES=$(METAL_CHANGES) $(METAL_ECO_TOOL) flow/metal_eco.tcl \
	    > $(METAL_LOGS)/metal_eco.log 2>&1 || { tail -30 $(METAL_LOGS)/metal_eco.log; rm -f $@; exit 1; }
	@grep "^metal eco:" $(METAL_LOGS)/metal_eco.log
	@for suffix in odb def tool; do cp $(METAL_BACKEND)/metal_eco.$$suffix $(METAL_BACKEND)/final.$$suffix; done

# Hand-off views by the back end's rules, then the spare table
metal-handoff:
	$(MAKE) --no-print-directory $(METAL_STAGE)
	$(METAL_MAKE) handoff
	$(MAKE) --no-print-directory metal-table

METAL_TABLE := $(METAL_HANDOFF)/$(TOP).spares.tsv
metal-table: $(METAL_TABLE)
$(METAL_TABLE): $(METAL_STAGE) scripts/spare_table.tcl
	$(call metal_run,spare_table,$(METAL_ENV) SPARE_TABLE_CHANGES=$(METAL_RECORD) $(SPARE_TABLE_TOOL) scripts/spare_table.tcl)
	@grep "^spare table:" $(METAL_LOGS)/spare_table.log

# Own checks
metal-checks: metal-check-base metal-change-case metal-check-floorplan metal-check-floorplan-case metal-clock-report \
    metal-check-hold-cells metal-check-vt metal-scan-flush metal-scan-flush-case metal-scan-chains metal-check-pool

# The change list checks each 1.4 cell that it joins. The bad input rewires
# frame_count[0]'s D gate before the list runs, and the stage must stop on
# its "# expect:" line and save no database.
METAL_CHANGE_CASE := tests/cases/overrun_count_gate.tcl
metal-change-case:
	@test -f $(SPARES_FINAL) || { echo "metal eco: no $(SPARES_FINAL) (make spares-handoff)"; exit 1; }
	@rm -rf $(METAL_BUILD)/change_case
	@mkdir -p $(METAL_BUILD)/change_case $(METAL_LOGS)
	@echo "case $(METAL_CHANGE_CASE), expects the change list to stop"
	@if $(METAL_ENV) BACKEND_BUILD=$(METAL_BUILD)/change_case METAL_ECO_BASE=$(SPARES_BACKEND) \
	    METAL_ECO_CHANGES=$(METAL_CHANGE_CASE) $(METAL_ECO_TOOL) flow/metal_eco.tcl > $(METAL_LOGS)/change_case.log 2>&1; then \
	    echo "  the stage saved it"; exit 1; fi
	@grep "$$(sed -n 's/^# expect: //p' $(METAL_CHANGE_CASE))" $(METAL_LOGS)/change_case.log
	@test ! -f $(METAL_BUILD)/change_case/metal_eco.odb || { echo "  the stage saved a database"; exit 1; }

# The start of the change: 1.3's and 1.4's final DEFs as their release runs
# (R24 and R29) left them. The bad input moves one cell in a copy of
# 1.4's, whose digest must then differ.
METAL_RELEASE_1G1 := afef75290a7eb289ce81ac364a0ee91ab712ec87c9deb949165112c46ef818a2
METAL_RELEASE_SPARES := ffd2ef1e691f2c2c521b0faa0e0a9b0c723be5ac8341ce1f787792ad171127b5
METAL_BASE_CASE := tests/cases/metal_base_moved.sed

# $(call metal_digest,DEF,SHA256,RELEASE)
metal_digest = test -f $(1) && sha=$$(sha256sum $(1) | cut -d' ' -f1) && \
    if [ "$$sha" = $(2) ]; then echo "PASS base: $(1) matches $(3), sha256 $$sha"; \
    else echo "FAIL base: $(1) has sha256 $$sha, $(3) had $(2)"; false; fi

metal-check-base:
	@$(call metal_digest,$(GRADE_BUILD)/backend/final.def,$(METAL_RELEASE_1G1),release 1.3 (R24))
	@$(call metal_digest,$(SPARES_FINAL),$(METAL_RELEASE_SPARES),release 1.4 (R29))
	@mkdir -p $(METAL_BUILD)
	@echo "case $(METAL_BASE_CASE), expects a different digest"
	@sed -f $(METAL_BASE_CASE) $(SPARES_FINAL) > $(METAL_BUILD)/base_case.def
	@! cmp -s $(SPARES_FINAL) $(METAL_BUILD)/base_case.def || { echo "  the case changes nothing"; exit 1; }
	@if ($(call metal_digest,$(METAL_BUILD)/base_case.def,$(METAL_RELEASE_SPARES),release 1.4 (R29))) \
	    > $(METAL_BUILD)/base_case.txt; then cat $(METAL_BUILD)/base_case.txt; echo "  the comparison passed"; exit 1; fi
	@cat $(METAL_BUILD)/base_case.txt
	@rm -f $(METAL_BUILD)/base_case.def

# Utilization: 1.3's placed design plus every cell area added to 1.3's final
# DEF, as for 1.4, since the change adds no cell
METAL_CHECK_ENV := env CHECK_ROUTED=1 CHECK_DEF=$(METAL_FINAL) \
    CHECK_ECO_BASE="$(GRADE_BUILD)/flow/detail_place.def $(SPARES_BASE)/final.def"
metal-check-floorplan: eco-src $(METAL_STAGE)
	$(METAL_CHECK_ENV) $(GRADE_MAKE) check-floorplan

metal-check-floorplan-case: eco-src $(METAL_STAGE)
	$(METAL_CHECK_ENV) $(GRADE_MAKE) check-floorplan-cases CHECK_CASES=tests/cases/eco_utilization_grow.tcl

# Clock report. Every spare flop whose clock pin the change record moves
# onto a net must count among the report's flops, on top of 1.4's. The bad
# input records one more such flop than the layout has.
METAL_CLOCK_CASE := tests/cases/metal_clock_unlisted.sed

# $(call metal_clock_flops,RECORD)
metal_clock_flops = base=$$(awk '$$2 == "SS:" {sum += $$3} END {print sum + 0}' $(SPARES_HANDOFF)/$(TOP).clock.txt); \
    now=$$(awk '$$2 == "SS:" {sum += $$3} END {print sum + 0}' $(METAL_HANDOFF)/$(TOP).clock.txt); \
    used=$$(grep -c '^spare_[a-z0-9]*_[a-z0-9]*/CLK [^ ]* -> [^-]' $(1)); \
    if [ "$$base" -gt 0 ] && [ "$$now" -eq $$((base + used)) ]; then \
        echo "PASS clock flops: $$now on clk and ring_clk, 1.4's $$base and $$used used spare flops"; \
    else echo "FAIL clock flops: $$now on clk and ring_clk, 1.4's $$base and $$used used spare flops make $$((base + used))"; false; fi

metal-clock-report: $(METAL_STAGE)
	$(METAL_MAKE) clock-report
	@test -f $(SPARES_HANDOFF)/$(TOP).clock.txt || { echo "FAIL clock flops: no 1.4 clock report (make spares-handoff)"; exit 1; }
	@$(call metal_clock_flops,$(METAL_RECORD))
	@echo "case $(METAL_CLOCK_CASE), expects a flop count that differs"
	@sed -f $(METAL_CLOCK_CASE) $(METAL_RECORD) > $(METAL_BACKEND)/reports/clock_case.txt
	@if ($(call metal_clock_flops,$(METAL_BACKEND)/reports/clock_case.txt)) > $(METAL_BACKEND)/reports/clock_case.log; then \
	    cat $(METAL_BACKEND)/reports/clock_case.log; echo "  the count passed"; exit 1; fi
	@cat $(METAL_BACKEND)/reports/clock_case.log

metal-check-hold-cells: $(METAL_STAGE)
	$(METAL_MAKE) check-hold-cells

metal-check-vt: $(METAL_STAGE)
	$(METAL_MAKE) check-vt

# Scan flush through every chain. The count leaves out each spare scan flop
# whose SE is still on a tie in the 1.5 spare table; one that the change has
# stitched into a chain counts. The bad input shows a tied spare flop as
# stitched, so the count is one above the chains' length.
METAL_SCAN := $(METAL_BACKEND)/scan
METAL_SCAN_CASE := tests/cases/metal_scan_tied_stitched.sed

# $(call metal_scan_count,TABLE,ARGUMENTS)
metal_scan_count = flops=$$(grep -c '^ *SDFH' $(METAL_SCAN)/final.v); \
    tied=$$(awk -F'\t' '$$2 ~ /^SDFH/ && $$7 ~ /(^|,)SE=spare_[a-z0-9]+_(lo|hi)[0-9]+(,|$$)/' $(1) | wc -l); \
    echo "scan flops: $$flops in the netlist, $$tied of them spares on a tie"; \
    echo "+scan_flops=$$((flops - tied))" > $(2)

metal-scan-flush: $(SCAN_MODELS) $(METAL_TABLE)
	@mkdir -p $(METAL_SCAN)
	cp $(METAL_HANDOFF)/$(TOP).v $(METAL_SCAN)/final.v
	@$(call metal_scan_count,$(METAL_TABLE),$(METAL_SCAN)/final.f)
	$(call metal_run,scan_flush,$(SCAN_SIM) $(SCAN_SOURCES) $(METAL_SCAN)/final.v -f $(METAL_SCAN)/final.f)
	@grep "scan flush:" $(METAL_LOGS)/scan_flush.log

metal-scan-flush-case: $(SCAN_MODELS) $(METAL_TABLE)
	@mkdir -p $(METAL_SCAN) $(METAL_LOGS)
	cp $(METAL_HANDOFF)/$(TOP).v $(METAL_SCAN)/final.v
	@sed -f $(METAL_SCAN_CASE) $(METAL_TABLE) > $(METAL_SCAN)/case.tsv
	@! cmp -s $(METAL_TABLE) $(METAL_SCAN)/case.tsv || { echo "metal-scan-flush-case: the case changes nothing"; exit 1; }
	@$(call metal_scan_count,$(METAL_SCAN)/case.tsv,$(METAL_SCAN)/case.f)
	@echo "case $(METAL_SCAN_CASE), expects the chains to hold one flop fewer than the count"
	@if $(SCAN_SIM) $(SCAN_SOURCES) $(METAL_SCAN)/final.v -f $(METAL_SCAN)/case.f > $(METAL_LOGS)/scan_flush_case.log 2>&1; then \
	    echo "  the simulation passed"; exit 1; fi
	@grep "scan flush: the chains hold" $(METAL_LOGS)/scan_flush_case.log

# The scan chains traced in the 1.5 netlist, written for the hand-off and
# compared with 1.3's stitch list and the stitched spares of the record. The
# bad input renames a flop of the base list, which must then differ.
METAL_CHAINS := $(METAL_HANDOFF)/$(TOP).scan_chains.txt
METAL_CHAINS_BASE := $(GRADE_BUILD)/flow/reports/scan_chains.txt
METAL_CHAINS_CASE := tests/cases/scan_chains_renamed.sed
metal-scan-chains: $(METAL_STAGE) scripts/scan_chains.py
	python3 scripts/scan_chains.py $(METAL_HANDOFF)/$(TOP).v $(METAL_CHAINS_BASE) $(METAL_RECORD) $(METAL_CHAINS)
	@echo "case $(METAL_CHAINS_CASE), expects $$(sed -n 's/^# expect: //p' $(METAL_CHAINS_CASE)) to differ"
	@sed -f $(METAL_CHAINS_CASE) $(METAL_CHAINS_BASE) > $(METAL_BUILD)/chains_case.txt
	@! cmp -s $(METAL_CHAINS_BASE) $(METAL_BUILD)/chains_case.txt || { echo "  the case changes nothing"; exit 1; }
	@if python3 scripts/scan_chains.py $(METAL_HANDOFF)/$(TOP).v $(METAL_BUILD)/chains_case.txt $(METAL_RECORD) \
	    $(METAL_BUILD)/chains_case_out.txt > $(METAL_BUILD)/chains_case.log 2>&1; then echo "  the comparison passed"; exit 1; fi
	@grep "^FAIL $$(sed -n 's/^# expect: //p' $(METAL_CHAINS_CASE)):" $(METAL_BUILD)/chains_case.log

# Slack through every moved pin, used spare and joined 1.4 driver, in both
# modes, for the record (flow/overrun_timing.tcl); TIMING_BASE=1 runs the
# same pins on 1.4's final database
.PHONY: metal-timing metal-change-case metal-scan-chains
metal-timing: $(METAL_STAGE)
	@for mode in func shift; do \
	    echo "metal timing: $$mode"; \
	    $(METAL_ENV) TIMING_MODE=$$mode $(METAL_ECO_TOOL) flow/overrun_timing.tcl > $(METAL_LOGS)/timing_$$mode.log 2>&1 || \
	        { tail -20 $(METAL_LOGS)/timing_$$mode.log; exit 1; }; \
	    grep "^overrun timing" $(METAL_LOGS)/timing_$$mode.log; \
	done
	@mkdir -p $(METAL_BUILD)/base/reports
	@for suffix in odb def tool; do ln -sf $(CURDIR)/$(SPARES_BACKEND)/final.$$suffix $(METAL_BUILD)/base/final.$$suffix; done
	@$(METAL_ENV) BACKEND_BUILD=$(METAL_BUILD)/base TIMING_MODE=func TIMING_PINS=$(METAL_RECORD) $(METAL_ECO_TOOL) \
	    flow/overrun_timing.tcl > $(METAL_LOGS)/timing_base.log 2>&1 || { tail -20 $(METAL_LOGS)/timing_base.log; exit 1; }
	@echo "1.4, the same pins: $$(grep '^overrun timing' $(METAL_LOGS)/timing_base.log)"

# The pools against the plan and the change record. Release 1.4's bad
# inputs (tests/cases/spares_*.sed) must fail the same items on the 1.5
# layout, and the metal ones (tests/cases/metal_pool_*.awk, which read the
# record first) the item on their "# expect:" line.
METAL_POOL_CASES := $(SPARES_CASES) $(wildcard tests/cases/metal_pool_*.awk)
metal-check-pool: $(METAL_STAGE)
	python3 scripts/check_spares.py --changes $(METAL_RECORD) $(SPARES_PLAN) $(SPARES_EDITS) $(METAL_FINAL) $(SPARES_LEFS)
	@test -n "$(filter %.awk,$(METAL_POOL_CASES))" || { echo "metal: no metal_pool cases in tests/cases"; exit 1; }
	@for bad in $(METAL_POOL_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$bad); \
	    echo "case $$bad, expects $$expect to fail"; \
	    case $$bad in \
	        *.awk) awk -f $$bad $(METAL_RECORD) $(METAL_FINAL) > $(METAL_BUILD)/case.def || exit 1 ;; \
	        *) sed -f $$bad $(METAL_FINAL) > $(METAL_BUILD)/case.def ;; \
	    esac; \
	    if python3 scripts/check_spares.py --changes $(METAL_RECORD) $(SPARES_PLAN) $(SPARES_EDITS) $(METAL_BUILD)/case.def \
	        $(SPARES_LEFS) > $(METAL_BUILD)/case.txt 2>&1; then echo "  the check passed"; exit 1; fi; \
	    grep "^FAIL $$expect:" $(METAL_BUILD)/case.txt || { echo "  no FAIL $$expect"; tail -5 $(METAL_BUILD)/case.txt; exit 1; }; \
	done
	@rm -f $(METAL_BUILD)/case.def

# Picture of the change's nets over the 1.4 layout, at the west end of the
# die; runs/langen_ffs_1g1_eco2.png is a reduced copy (ImageMagick's convert)
.PHONY: metal-image
metal-image: $(METAL_BACKEND)/reports/$(TOP)_change.png
	convert $< -resize 900x -colors 48 PNG8:runs/$(TOP)_1g1_eco2.png
$(METAL_BACKEND)/reports/$(TOP)_change.png: $(METAL_STAGE) flow/metal_image.py
	$(call metal_run,metal_image,$(FLOORPLAN_IMAGE_TOOL) -rd def_file=$(METAL_FINAL) -rd changes=$(METAL_RECORD) \
	    -rd lef_files="$(GDS_LEFS)" -rd out_file=$@ -r flow/metal_image.py)
	@cat $(METAL_LOGS)/metal_image.log
