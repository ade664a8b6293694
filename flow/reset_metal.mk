# Release 1.6: the patched copy in build/m2g1/src (make reset-src), made from
# release 1.5's layout by a second metal-only change in build/m2g1.
# flow/metal_eco.tcl moves the pins of flow/reset_changes.tcl on 1.5's final
# database, and its result becomes stage final of build/m2g1/backend. Both
# changes' records together tell which spares are used. Programs come from
# tools/spares.mk. Included by the Makefile after flow/metal.mk.
#
#   make reset-synth      synthesis of the patched copy at the grade
#   make reset-handoff    the metal stage, hand-off views and spare table
#   make reset-checks     the own checks on the 1.6 layout

RESET_CHANGES ?= flow/reset_changes.tcl
RESET_BACKEND := $(RESET_BUILD)/backend
RESET_STAMPS := $(RESET_BUILD)/stamps
RESET_LOGS := $(RESET_BACKEND)/logs
RESET_STAGE := $(RESET_BACKEND)/metal_eco.def
RESET_FINAL := $(RESET_BACKEND)/final.def
RESET_HANDOFF := $(RESET_BACKEND)/handoff
RESET_RECORD := $(RESET_BACKEND)/reports/metal_eco_changes.txt
RESET_RECORDS := $(RESET_BACKEND)/reports/metal_changes_both.txt
RESET_ENV := env FLOW_GRADE=$(GRADE) FLOW_BUILD=$(GRADE_BUILD)/flow BACKEND_BUILD=$(RESET_BACKEND)

RESET_MAKE = $(MAKE) --no-print-directory -o $(RESET_FINAL) FLOW_GRADE=$(GRADE) SDC_NAME=$(TOP)_$(GRADE) \
    DESIGN_JSON=$(ECO_SRC)/design.json BUILD=$(GRADE_BUILD)/flow BACKEND=$(RESET_BACKEND) \
    GRADE_EXTRA=$(GRADE_DIE_PINS)

define reset_run
	@mkdir -p $(RESET_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(RESET_LOGS)/$(1).log 2>&1 || (tail -30 $(RESET_LOGS)/$(1).log; exit 1)
endef

.PHONY: reset-synth reset-handoff reset-table reset-checks reset-check-base reset-change-case \
    reset-check-floorplan reset-check-floorplan-case reset-clock-report reset-check-hold-cells reset-check-vt \
    reset-scan-flush reset-scan-flush-case reset-scan-chains reset-check-pool reset-cones reset-timing reset-image

# Synthesis of the patched copy, sign-off's netlist for 1.6
reset-synth: reset-src
	$(GRADE_MAKE) DESIGN_JSON=$(RESET_SRC)/design.json BUILD=$(RESET_BUILD)/flow synth
	$(MAKE) --no-print-directory $(RESET_DESIGN)

# Metal stage on 1.5's final database. A rerun first removes every file made
# from the last one, as for 1.5.
$(RESET_STAMPS)/metal_eco.sha256: FORCE
	@test -f $(METAL_FINAL) || { echo "reset change: no $(METAL_FINAL) (make metal-handoff)"; exit 1; }
	@test -f $(RESET_CHANGES) || { echo "reset change: no change list $(RESET_CHANGES)"; exit 1; }
	$(call stamp,$(METAL_FINAL) $(RESET_CHANGES) flow/metal_eco.tcl $(SPARES_SETTINGS))

$(RESET_STAGE): $(RESET_STAMPS)/metal_eco.sha256
	@rm -rf $(RESET_HANDOFF) $(RESET_BACKEND)/reports $(RESET_BACKEND)/scan $(RESET_BACKEND)/hold_cells \
	    $(RESET_BACKEND)/power_sources.toml $(RESET_BACKEND)/final.* $(RESET_BACKEND)/metal_eco.* \
	    $(RESET_BACKEND)/metal_eco_failed.*
	@mkdir -p $(RESET_BACKEND)/hold_cells $(RESET_LOGS)
	@for list in $(METAL_BACKEND)/hold_cells/*.txt; do cp $$list $(RESET_BACKEND)/hold_cells/$$(basename $$list); done
	@echo "reset change: $(RESET_ENV) METAL_ECO_BASE=$(METAL_BACKEND) METAL_ECO_CHANGES=$(RESET_CHANGES) $(METAL_ECO_TOOL) flow/metal_eco.tcl"
	@$(RESET_ENV) METAL_ECO_BASE=$(METAL_BACKEND) METAL_ECO_CHANGES=$(RESET_CHANGES) $(METAL_ECO_TOOL) flow/metal_eco.tcl \
	    > $(RESET_LOGS)/metal_eco.log 2>&1 || { tail -30 $(RESET_LOGS)/metal_eco.log; rm -f $@; exit 1; }
	@grep "^metal eco:\|^reset change: [0-9]" $(RESET_LOGS)/metal_eco.log
	@for suffix in odb def tool; do cp $(RESET_BACKEND)/metal_eco.$$suffix $(RESET_BACKEND)/final.$$suffix; done
	@cat $(METAL_RECORD) $(RESET_RECORD) > $(RESET_RECORDS)

# Hand-off views by the back end's rules, then the spare table, with the
# spares of both changes marked used
reset-handoff:
	$(MAKE) --no-print-directory $(RESET_STAGE)
	$(RESET_MAKE) handoff
	$(MAKE) --no-print-directory reset-table

RESET_TABLE := $(RESET_HANDOFF)/$(TOP).spares.tsv
reset-table: $(RESET_TABLE)
$(RESET_TABLE): $(RESET_STAGE) scripts/spare_table.tcl
	$(call reset_run,spare_table,$(RESET_ENV) SPARE_TABLE_CHANGES=$(RESET_RECORDS) $(SPARE_TABLE_TOOL) scripts/spare_table.tcl)
	@grep "^spare table:" $(RESET_LOGS)/spare_table.log

# Own checks
reset-checks: reset-check-base reset-change-case reset-check-floorplan reset-check-floorplan-case reset-clock-report \
    reset-check-hold-cells reset-check-vt reset-scan-flush reset-scan-flush-case reset-scan-chains reset-check-pool \
    reset-cones

# The start of the change: 1.3's, 1.4's and 1.5's final DEFs as their
# release runs (R24, R29 and R33) left them. The bad input moves one cell in
# a copy of 1.5's, whose digest must then differ.
RESET_RELEASE_METAL := 735ada4cecb649dc3860baba23166c4c0e310fa7fc31c285b4c5eb3ae6e0a3ca
reset-check-base:
	@$(call metal_digest,$(GRADE_BUILD)/backend/final.def,$(METAL_RELEASE_1G1),release 1.3 (R24))
	@$(call metal_digest,$(SPARES_FINAL),$(METAL_RELEASE_SPARES),release 1.4 (R29))
	@$(call metal_digest,$(METAL_FINAL),$(RESET_RELEASE_METAL),release 1.5 (R33))
	@mkdir -p $(RESET_BUILD)
	@echo "case $(METAL_BASE_CASE), expects a different digest"
	@sed -f $(METAL_BASE_CASE) $(METAL_FINAL) > $(RESET_BUILD)/base_case.def
	@! cmp -s $(METAL_FINAL) $(RESET_BUILD)/base_case.def || { echo "  the case changes nothing"; exit 1; }
	@if ($(call metal_digest,$(RESET_BUILD)/base_case.def,$(RESET_RELEASE_METAL),release 1.5 (R33))) \
	    > $(RESET_BUILD)/base_case.txt; then cat $(RESET_BUILD)/base_case.txt; echo "  the comparison passed"; exit 1; fi
	@cat $(RESET_BUILD)/base_case.txt
	@rm -f $(RESET_BUILD)/base_case.def

# The change list checks the polarity of each pin that it moves. The bad
# input puts one clock gate's forcing pin on a copy net that is low in reset
# before the list runs, and the stage must stop on its "# expect:" line and
# save no database.
RESET_CHANGE_CASE := tests/cases/reset_forcing_polarity.tcl
reset-change-case:
	@test -f $(METAL_FINAL) || { echo "reset change: no $(METAL_FINAL) (make metal-handoff)"; exit 1; }
	@rm -rf $(RESET_BUILD)/change_case
	@mkdir -p $(RESET_BUILD)/change_case $(RESET_LOGS)
	@echo "case $(RESET_CHANGE_CASE), expects the change list to stop"
	@if $(RESET_ENV) BACKEND_BUILD=$(RESET_BUILD)/change_case METAL_ECO_BASE=$(METAL_BACKEND) \
	    METAL_ECO_CHANGES=$(RESET_CHANGE_CASE) $(METAL_ECO_TOOL) flow/metal_eco.tcl > $(RESET_LOGS)/change_case.log 2>&1; then \
	    echo "  the stage saved it"; exit 1; fi
	@grep "$$(sed -n 's/^# expect: //p' $(RESET_CHANGE_CASE))" $(RESET_LOGS)/change_case.log
	@test ! -f $(RESET_BUILD)/change_case/metal_eco.odb || { echo "  the stage saved a database"; exit 1; }

# Utilization: 1.3's placed design plus every cell area added to 1.3's final
# DEF, as for 1.4 and 1.5
RESET_CHECK_ENV := env CHECK_ROUTED=1 CHECK_DEF=$(RESET_FINAL) \
    CHECK_ECO_BASE="$(GRADE_BUILD)/flow/detail_place.def $(SPARES_BASE)/final.def"
reset-check-floorplan: eco-src $(RESET_STAGE)
	$(RESET_CHECK_ENV) $(GRADE_MAKE) check-floorplan

reset-check-floorplan-case: eco-src $(RESET_STAGE)
	$(RESET_CHECK_ENV) $(GRADE_MAKE) check-floorplan-cases CHECK_CASES=tests/cases/eco_utilization_grow.tcl

# Clock report: 1.5's flops and each spare flop whose clock pin this change
# moves onto a clock net. The bad input records one more such flop.
# $(call reset_clock_flops,RECORD)
reset_clock_flops = base=$$(awk '$$2 == "SS:" {sum += $$3} END {print sum + 0}' $(METAL_HANDOFF)/$(TOP).clock.txt); \
    now=$$(awk '$$2 == "SS:" {sum += $$3} END {print sum + 0}' $(RESET_HANDOFF)/$(TOP).clock.txt); \
    used=$$(grep -c '^spare_[a-z0-9]*_[a-z0-9]*/CLK [^ ]* -> [^-]' $(1)); \
    if [ "$$base" -gt 0 ] && [ "$$now" -eq $$((base + used)) ]; then \
        echo "PASS clock flops: $$now on clk and ring_clk, 1.5's $$base and $$used used spare flops"; \
    else echo "FAIL clock flops: $$now on clk and ring_clk, 1.5's $$base and $$used used spare flops make $$((base + used))"; false; fi

reset-clock-report: $(RESET_STAGE)
	$(RESET_MAKE) clock-report
	@test -f $(METAL_HANDOFF)/$(TOP).clock.txt || { echo "FAIL clock flops: no 1.5 clock report (make metal-clock-report)"; exit 1; }
	@$(call reset_clock_flops,$(RESET_RECORD))
	@echo "case $(METAL_CLOCK_CASE), expects a flop count that differs"
	@sed -f $(METAL_CLOCK_CASE) $(RESET_RECORD) > $(RESET_BACKEND)/reports/clock_case.txt
	@if ($(call reset_clock_flops,$(RESET_BACKEND)/reports/clock_case.txt)) > $(RESET_BACKEND)/reports/clock_case.log; then \
	    cat $(RESET_BACKEND)/reports/clock_case.log; echo "  the count passed"; exit 1; fi
	@cat $(RESET_BACKEND)/reports/clock_case.log

reset-check-hold-cells: $(RESET_STAGE)
	$(RESET_MAKE) check-hold-cells

reset-check-vt: $(RESET_STAGE)
	$(RESET_MAKE) check-vt

# Scan flush through every chain, counted as for 1.5 from the 1.6 table
RESET_SCAN := $(RESET_BACKEND)/scan

# $(call reset_scan_count,TABLE,ARGUMENTS)
reset_scan_count = flops=$$(grep -c '^ *SDFH' $(RESET_SCAN)/final.v); \
    tied=$$(awk -F'\t' '$$2 ~ /^SDFH/ && $$7 ~ /(^|,)SE=spare_[a-z0-9]+_(lo|hi)[0-9]+(,|$$)/' $(1) | wc -l); \
    echo "scan flops: $$flops in the netlist, $$tied of them spares on a tie"; \
    echo "+scan_flops=$$((flops - tied))" > $(2)

reset-scan-flush: $(SCAN_MODELS) $(RESET_TABLE)
	@mkdir -p $(RESET_SCAN)
	cp $(RESET_HANDOFF)/$(TOP).v $(RESET_SCAN)/final.v
	@$(call reset_scan_count,$(RESET_TABLE),$(RESET_SCAN)/final.f)
	$(call reset_run,scan_flush,$(SCAN_SIM) $(SCAN_SOURCES) $(RESET_SCAN)/final.v -f $(RESET_SCAN)/final.f)
	@grep "scan flush:" $(RESET_LOGS)/scan_flush.log

reset-scan-flush-case: $(SCAN_MODELS) $(RESET_TABLE)
	@mkdir -p $(RESET_SCAN) $(RESET_LOGS)
	cp $(RESET_HANDOFF)/$(TOP).v $(RESET_SCAN)/final.v
	@sed -f $(METAL_SCAN_CASE) $(RESET_TABLE) > $(RESET_SCAN)/case.tsv
	@! cmp -s $(RESET_TABLE) $(RESET_SCAN)/case.tsv || { echo "reset-scan-flush-case: the case changes nothing"; exit 1; }
	@$(call reset_scan_count,$(RESET_SCAN)/case.tsv,$(RESET_SCAN)/case.f)
	@echo "case $(METAL_SCAN_CASE), expects the chains to hold one flop fewer than the count"
	@if $(SCAN_SIM) $(SCAN_SOURCES) $(RESET_SCAN)/final.v -f $(RESET_SCAN)/case.f > $(RESET_LOGS)/scan_flush_case.log 2>&1; then \
	    echo "  the simulation passed"; exit 1; fi
	@grep "scan flush: the chains hold" $(RESET_LOGS)/scan_flush_case.log

# The scan chains of the 1.6 netlist against 1.3's stitch list and the
# flops that 1.5 stitched (this change stitches none)
RESET_CHAINS := $(RESET_HANDOFF)/$(TOP).scan_chains.txt
reset-scan-chains: $(RESET_STAGE) scripts/scan_chains.py
	python3 scripts/scan_chains.py $(RESET_HANDOFF)/$(TOP).v $(METAL_CHAINS_BASE) $(RESET_RECORDS) $(RESET_CHAINS)
	@echo "case $(METAL_CHAINS_CASE), expects $$(sed -n 's/^# expect: //p' $(METAL_CHAINS_CASE)) to differ"
	@sed -f $(METAL_CHAINS_CASE) $(METAL_CHAINS_BASE) > $(RESET_BUILD)/chains_case.txt
	@! cmp -s $(METAL_CHAINS_BASE) $(RESET_BUILD)/chains_case.txt || { echo "  the case changes nothing"; exit 1; }
	@if python3 scripts/scan_chains.py $(RESET_HANDOFF)/$(TOP).v $(RESET_BUILD)/chains_case.txt $(RESET_RECORDS) \
	    $(RESET_BUILD)/chains_case_out.txt > $(RESET_BUILD)/chains_case.log 2>&1; then echo "  the comparison passed"; exit 1; fi
	@grep "^FAIL $$(sed -n 's/^# expect: //p' $(METAL_CHAINS_CASE)):" $(RESET_BUILD)/chains_case.log

# The pools against the plan and both changes' records, with release 1.4's
# and 1.5's bad inputs
reset-check-pool: $(RESET_STAGE)
	python3 scripts/check_spares.py --changes $(RESET_RECORDS) $(SPARES_PLAN) $(SPARES_EDITS) $(RESET_FINAL) $(SPARES_LEFS)
	@for bad in $(METAL_POOL_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$bad); \
	    echo "case $$bad, expects $$expect to fail"; \
	    case $$bad in \
	        *.awk) awk -f $$bad $(RESET_RECORDS) $(RESET_FINAL) > $(RESET_BUILD)/case.def || exit 1 ;; \
	        *) sed -f $$bad $(RESET_FINAL) > $(RESET_BUILD)/case.def ;; \
	    esac; \
	    if python3 scripts/check_spares.py --changes $(RESET_RECORDS) $(SPARES_PLAN) $(SPARES_EDITS) $(RESET_BUILD)/case.def \
	        $(SPARES_LEFS) > $(RESET_BUILD)/case.txt 2>&1; then echo "  the check passed"; exit 1; fi; \
	    grep "^FAIL $$expect:" $(RESET_BUILD)/case.txt || { echo "  no FAIL $$expect"; tail -5 $(RESET_BUILD)/case.txt; exit 1; }; \
	done
	@rm -f $(RESET_BUILD)/case.def

# Reset cones of the 1.6 hand-off netlist: every register or macro that a
# reset's asynchronous assertion reaches is cleared by that reset. The bad
# inputs are 1.5's netlist, whose configuration copy and clock-gate forcing
# must fail, and three copies of 1.6's with one fault each
# (tests/cases/reset_cone_cases.py), which must print their line.
RESET_CONE_LIBS = $(foreach vt,LVT RVT SLVT,$(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(KIT)/lib/NLDM/fakeram_256x128.lib
RESET_CONES := python3 scripts/check_reset_cones.py --tie-low scan_en --reset-port rst_n --reset-port rst_ring_n
reset-cones: $(RESET_STAGE)
	$(RESET_CONES) $(RESET_HANDOFF)/$(TOP).v $(RESET_CONE_LIBS)
	@echo "case $(METAL_HANDOFF)/$(TOP).v (release 1.5), expects the copy and the clock-gate forcing to fail"
	@if $(RESET_CONES) $(METAL_HANDOFF)/$(TOP).v $(RESET_CONE_LIBS) > $(RESET_BUILD)/cones_case.txt 2>&1; then \
	    tail -1 $(RESET_BUILD)/cones_case.txt; echo "  the check passed"; exit 1; fi
	@grep "^FAIL reset cone: u_ring.copy_steps\[\*\].* data logic$$" $(RESET_BUILD)/cones_case.txt
	@grep -q "^FAIL reset cone: u_xform\..* clock-gate enable logic$$" $(RESET_BUILD)/cones_case.txt || \
	    { echo "  no clock-gate enable finding"; exit 1; }
	@tail -1 $(RESET_BUILD)/cones_case.txt
	@rm -rf $(RESET_BUILD)/cone_cases
	python3 tests/cases/reset_cone_cases.py $(RESET_HANDOFF)/$(TOP).v $(RESET_BUILD)/cone_cases
	@for case in $(RESET_BUILD)/cone_cases/*.v; do \
	    echo "case $$case, expects: $$(cat $${case%.v}.expect)"; \
	    if $(RESET_CONES) $$case $(RESET_CONE_LIBS) > $${case%.v}.txt 2>&1; then \
	        tail -1 $${case%.v}.txt; echo "  the check passed"; exit 1; fi; \
	    grep -F "$$(cat $${case%.v}.expect)" $${case%.v}.txt || { echo "  not the expected line"; tail -3 $${case%.v}.txt; exit 1; }; \
	done
	@rm -f $(RESET_BUILD)/cone_cases/*.v

# The same check on the synthesized netlists, for continuous integration:
# 1.6's must pass and 1.5's fail on the copy. The netlists come from the
# copies as they stand, which other steps are reading, so neither copy is
# made again here.
.PHONY: reset-cones-netlists reset-cones-synth
reset-cones-netlists:
	@test -f $(OVERRUN_SRC)/design.json || { echo "reset cones: no 1.5 copy (make overrun-src)"; exit 1; }
	@test -f $(RESET_SRC)/design.json || { echo "reset cones: no 1.6 copy (make reset-src)"; exit 1; }
	$(GRADE_MAKE) DESIGN_JSON=$(OVERRUN_SRC)/design.json BUILD=$(OVERRUN_BUILD)/flow synth
	$(GRADE_MAKE) DESIGN_JSON=$(RESET_SRC)/design.json BUILD=$(RESET_BUILD)/flow synth

reset-cones-synth:
	@test -f $(RESET_BUILD)/flow/synth/$(TOP).v || { echo "reset cones: no 1.6 netlist (make reset-synth)"; exit 1; }
	@test -f $(OVERRUN_BUILD)/flow/synth/$(TOP).v || { echo "reset cones: no 1.5 netlist (make overrun-synth)"; exit 1; }
	$(RESET_CONES) $(RESET_BUILD)/flow/synth/$(TOP).v $(RESET_CONE_LIBS)
	@echo "case $(OVERRUN_BUILD)/flow/synth/$(TOP).v (release 1.5), expects the copy to fail"
	@if $(RESET_CONES) $(OVERRUN_BUILD)/flow/synth/$(TOP).v $(RESET_CONE_LIBS) > $(RESET_BUILD)/cones_synth_case.txt 2>&1; then \
	    tail -1 $(RESET_BUILD)/cones_synth_case.txt; echo "  the check passed"; exit 1; fi
	@grep "^FAIL reset cone: u_ring.copy_steps\[\*\].* data logic$$" $(RESET_BUILD)/cones_synth_case.txt
	@tail -1 $(RESET_BUILD)/cones_synth_case.txt

# Slack through every moved pin and used spare, and through the same pins on
# 1.5's database, for the record (flow/overrun_timing.tcl)
reset-timing: $(RESET_STAGE)
	@for mode in func shift; do \
	    echo "reset timing: $$mode"; \
	    $(RESET_ENV) TIMING_MODE=$$mode $(METAL_ECO_TOOL) flow/overrun_timing.tcl > $(RESET_LOGS)/timing_$$mode.log 2>&1 || \
	        { tail -20 $(RESET_LOGS)/timing_$$mode.log; exit 1; }; \
	    grep "^overrun timing" $(RESET_LOGS)/timing_$$mode.log; \
	done
	@mkdir -p $(RESET_BUILD)/base/reports
	@for suffix in odb def tool; do ln -sf $(CURDIR)/$(METAL_BACKEND)/final.$$suffix $(RESET_BUILD)/base/final.$$suffix; done
	@$(RESET_ENV) BACKEND_BUILD=$(RESET_BUILD)/base TIMING_MODE=func TIMING_PINS=$(RESET_RECORD) $(METAL_ECO_TOOL) \
	    flow/overrun_timing.tcl > $(RESET_LOGS)/timing_base.log 2>&1 || { tail -20 $(RESET_LOGS)/timing_base.log; exit 1; }
	@echo "1.5, the same pins: $$(grep '^overrun timing' $(RESET_LOGS)/timing_base.log)"

# Picture of the change's nets over the 1.5 layout; runs/langen_ffs_1g1_eco3.png
# is a reduced copy (ImageMagick's convert)
reset-image: $(RESET_BACKEND)/reports/$(TOP)_change.png
	convert $< -resize 900x -colors 48 PNG8:runs/$(TOP)_1g1_eco3.png
$(RESET_BACKEND)/reports/$(TOP)_change.png: $(RESET_STAGE) flow/metal_image.py
	$(call reset_run,metal_image,$(FLOORPLAN_IMAGE_TOOL) -rd def_file=$(RESET_FINAL) -rd changes=$(RESET_RECORD) \
	    -rd lef_files="$(GDS_LEFS)" -rd out_file=$@ -rd base=1.5 -r flow/metal_image.py)
	@cat $(RESET_LOGS)/metal_image.log
