# Functional ECO on the 1.1 final database, into build/eco. Programs come
# from tools/eco.mk.

include tools/eco.mk

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_BACKEND := $(ECO_BUILD)/backend
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BACKEND)/logs
ECO_HANDOFF := $(ECO_BACKEND)/handoff
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_PATCH := $(ECO_SYNTH)/$(TOP)_eco.v
ECO_FINAL := $(ECO_BACKEND)/final.def

.PHONY: eco-synth eco-layout eco-handoff eco-views eco-report eco-checks eco-check-floorplan eco-check-floorplan-case eco-check-hold-cells eco-check-vt eco-scan-flush eco-equivalence eco-image

eco-synth: $(ECO_NETLIST) $(ECO_PATCH)
eco-layout: $(ECO_FINAL)
eco-views: $(foreach corner,SS TT FF,$(ECO_HANDOFF)/$(TOP)_$(corner).lib) $(ECO_HANDOFF)/$(TOP).lef
eco-handoff: eco-layout $(ECO_HANDOFF)/$(TOP).gds eco-views eco-report \
    $(ECO_HANDOFF)/$(TOP).func.sdc $(ECO_HANDOFF)/$(TOP).shift.sdc $(ECO_HANDOFF)/$(TOP).clock.txt

define eco_run
	@mkdir -p $(ECO_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || (tail -30 $(ECO_LOGS)/$(1).log; exit 1)
endef

# Synthesis of the patched copy, with the RTL files of its design.json
ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)
$(ECO_STAMPS)/synth.sha256: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/flow.mk flow/config.tcl)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha256
	$(call eco_run,eco_synth,$(SYNTH) $(ECO_SYNTH) $(FUNC_SDC) $(ECO_RTL))

# The cells to add: the cones of the patched netlist whose function differs
# from the 1.1 netlist's or that new registers reach, cut where the 1.1
# layout already holds the same logic. The cells' functions come from the
# Liberty files of synthesis.
ECO_LIBERTY = $(foreach vt,LVT RVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(KIT)/lib/NLDM/fakeram_256x128.lib
$(ECO_PATCH): $(ECO_NETLIST) $(NETLIST) $(FINAL) flow/eco_cones.py
	$(call eco_run,eco_cones,python3 flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(HANDOFF)/$(TOP).v $@ $(ECO_LIBERTY))
	@cat $(ECO_LOGS)/eco_cones.log

# Layout stages, each from the one before; the edit starts from the 1.1
# final database in $(BACKEND)
ECO_SETTINGS := $(BACKEND_SETTINGS) eco/layout.mk tools/eco.mk
ECO_ENV := env BACKEND_BUILD=$(ECO_BACKEND) ECO_BASE=$(BACKEND)
ECO_EDITS := $(ECO_BACKEND)/eco1_edits.tcl

$(ECO_EDITS): $(ECO_PATCH) flow/eco_edits.py
	@mkdir -p $(@D)
	python3 flow/eco_edits.py $(ECO_PATCH) $@ eco1_

$(ECO_STAMPS)/eco1.sha256: FORCE | $(ECO_EDITS) $(FINAL)
	$(call stamp,$(FINAL) $(ECO_EDITS) flow/eco1_edit.tcl $(FUNC_SDC) $(ECO_SETTINGS))

$(ECO_BACKEND)/eco1.def: $(ECO_STAMPS)/eco1.sha256
	$(call eco_run,eco1,$(ECO_ENV) $(ECO_EDIT_TOOL) flow/eco1_edit.tcl)

# The timer's saturating counts are the new logic's longest paths, about
# 900 ps from clock to D at SS, so the repair aims at 20 ps of setup slack
# to leave room for sign-off's own extraction.
ECO_SETUP_MARGIN := 20

$(ECO_STAMPS)/eco.sha256: FORCE | $(ECO_BACKEND)/eco1.def
	$(call stamp,$(ECO_BACKEND)/eco1.def flow/eco.tcl $(FUNC_SDC) $(ECO_SETTINGS))

$(ECO_BACKEND)/eco.def: $(ECO_STAMPS)/eco.sha256
	$(call eco_run,eco,$(ECO_ENV) ECO_INPUT=eco1 ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(ECO_REPAIR_TOOL) flow/eco.tcl)

$(ECO_STAMPS)/finish.sha256: FORCE | $(ECO_BACKEND)/eco.def
	$(call stamp,$(ECO_BACKEND)/eco.def flow/finish.tcl $(FUNC_SDC) $(ECO_SETTINGS))

$(ECO_FINAL): $(ECO_STAMPS)/finish.sha256
	$(call eco_run,finish,$(ECO_ENV) $(ECO_FINISH_TOOL) flow/finish.tcl)

# GDS, as the 1.1 block's
$(ECO_HANDOFF)/$(TOP).gds: $(ECO_FINAL) flow/gds.py
	@mkdir -p $(ECO_HANDOFF)
	$(call eco_run,gds,$(GDS_TOOL) -rd design=$(TOP) -rd def_file=$(ECO_FINAL) -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_gds="$(GDS_CELLS)" -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd out_file=$@ -r flow/gds.py)

# Timing views one corner a session, the abstract with SS
$(ECO_HANDOFF)/$(TOP)_%.lib $(ECO_HANDOFF)/$(TOP)_%.spef: $(ECO_FINAL) flow/views.tcl $(FUNC_SDC) $(ECO_SETTINGS)
	$(call eco_run,views_$*,$(ECO_ENV) VIEW_CORNER=$* $(ECO_VIEWS_TOOL) flow/views.tcl)

$(ECO_HANDOFF)/$(TOP).lef: $(ECO_HANDOFF)/$(TOP)_SS.lib
	@test -f $@ || (echo "$@ comes from the SS views session: remove $< and run make eco-views"; exit 1)

$(ECO_HANDOFF)/$(TOP).%.sdc: $(ECO_FINAL) flow/handoff_sdc.tcl constraints/$(TOP).%.sdc $(ECO_SETTINGS)
	$(call eco_run,sdc_$*,$(ECO_ENV) SDC_MODE=$* $(ECO_VIEWS_TOOL) flow/handoff_sdc.tcl)

# Picture of the added cells on the 1.1 layout; runs/langen_ffs_eco1.png is
# a copy
eco-image: $(ECO_BACKEND)/reports/$(TOP)_eco1.png
$(ECO_BACKEND)/reports/$(TOP)_eco1.png: $(ECO_FINAL) $(FINAL) flow/eco_image.py
	@mkdir -p $(@D)
	$(call eco_run,eco_image,$(FLOORPLAN_IMAGE_TOOL) -rd def_file=$(ECO_FINAL) -rd base_def=$(FINAL) \
	    -rd lef_files="$(GDS_LEFS)" -rd out_file=$@ -r flow/eco_image.py)
	@cat $(ECO_LOGS)/eco_image.log

# Clock report: a hand-off file whatever its verdict, as for 1.1
$(ECO_HANDOFF)/$(TOP).clock.txt: $(ECO_FINAL) scripts/clock_report.tcl
	@mkdir -p $(ECO_LOGS)
	@rm -f $@
	-@$(ECO_ENV) CLOCK_STAGE=final $(ECO_REPORT_TOOL) scripts/clock_report.tcl > $(ECO_LOGS)/clock_report.log 2>&1
	@grep -q "^clock report: \(PASS\|FAIL\)$$" $@ 2>/dev/null || (tail -30 $(ECO_LOGS)/clock_report.log; rm -f $@; exit 1)
	@grep "^clock report:" $@

# Figures of the ECO: cells and nets against the 1.1 final DEF, hold
# buffers of the repair, and setup and hold of both modes at SS, TT and FF
ECO_REPORT := $(ECO_BACKEND)/reports/eco1.txt
eco-report: $(ECO_REPORT)
$(ECO_BACKEND)/reports/eco1_%.txt: $(ECO_FINAL) flow/eco1_report.tcl constraints/$(TOP).%.sdc
	$(call eco_run,report_$*,$(ECO_ENV) REPORT_MODE=$* REPORT_DEF=$(ECO_FINAL) REPORT_FILE=$@ \
	    $(ECO_REPORT_TOOL) flow/eco1_report.tcl)

# The same timing of the 1.1 block, for comparison
$(ECO_BACKEND)/reports/release_%.txt: $(FINAL) flow/eco1_report.tcl constraints/$(TOP).%.sdc
	$(call eco_run,release_$*,$(ECO_ENV) REPORT_MODE=$* REPORT_DEF=$(FINAL) REPORT_FILE=$@ \
	    $(ECO_REPORT_TOOL) flow/eco1_report.tcl)

ECO_TIMING := $(foreach mode,func shift,$(ECO_BACKEND)/reports/release_$(mode).txt $(ECO_BACKEND)/reports/eco1_$(mode).txt)
$(ECO_REPORT): $(ECO_TIMING) flow/eco_compare.py
	python3 flow/eco_compare.py $(FINAL) $(ECO_FINAL) $(ECO_BACKEND)/hold_cells/eco.txt > $@.cells
	(echo "# 1.1"; cat $(filter %release_func.txt %release_shift.txt,$^); \
	    echo "# ECO"; cat $(filter %eco1_func.txt %eco1_shift.txt,$^); \
	    echo "# Changes"; grep -v "^  " $@.cells) > $@.new
	mv $@.new $@
	@cat $@

# Own checks on the ECO'd block: floorplan and utilization (the 1.1
# placed design plus what the ECO added), hold cells with the 1.1 lists, Vt
# shares, and the scan flush through every chain
eco-checks: eco-check-floorplan eco-check-hold-cells eco-check-vt eco-scan-flush
ECO_CHECK_ENV := env CHECK_ROUTED=1 CHECK_DEF=$(ECO_FINAL) CHECK_ECO_BASE="$(PLACED) $(FINAL)"
eco-check-floorplan: $(ECO_FINAL) $(PLACED) $(FINAL)
	$(ECO_CHECK_ENV) $(CHECK_TOOL) scripts/check_floorplan.tcl

# The bad input: the same check on the ECO'd block with 1,200 more flops
# must fail on utilization
eco-check-floorplan-case: $(ECO_FINAL) $(PLACED) $(FINAL)
	@mkdir -p $(ECO_LOGS)
	@if $(ECO_CHECK_ENV) CHECK_EDIT=tests/cases/eco_utilization_grow.tcl $(CHECK_TOOL) scripts/check_floorplan.tcl \
	        > $(ECO_LOGS)/check_eco_utilization_grow.log 2>&1; then \
	    echo "eco_utilization_grow: the check passed"; exit 1; fi
	@grep "^FAIL utilization" $(ECO_LOGS)/check_eco_utilization_grow.log || \
	    { echo "eco_utilization_grow: failed, but not on utilization"; tail -5 $(ECO_LOGS)/check_eco_utilization_grow.log; exit 1; }
	@echo "eco_utilization_grow: the check failed on utilization, as it must"
eco-check-hold-cells: $(ECO_FINAL)
	python3 scripts/check_hold_cells.py $(ECO_FINAL) $(BACKEND)/hold_cells/*.txt $(ECO_BACKEND)/hold_cells/eco.txt

eco-check-vt: $(ECO_FINAL)
	python3 scripts/check_vt.py $(ECO_FINAL)

ECO_SCAN := $(ECO_BACKEND)/scan
$(ECO_SCAN)/final.v: $(ECO_FINAL)
	@mkdir -p $(ECO_SCAN)
	cp $(ECO_HANDOFF)/$(TOP).v $@

$(ECO_SCAN)/final.f: $(ECO_SCAN)/final.v
	echo "+scan_flops=$$(grep -c '^ *SDFH' $<)" > $@

eco-scan-flush: $(ECO_SCAN)/final.v $(ECO_SCAN)/final.f $(SCAN_MODELS)
	$(call eco_run,scan_flush,$(SCAN_SIM) $(SCAN_SOURCES) $(ECO_SCAN)/final.v -f $(ECO_SCAN)/final.f)
	@grep "scan flush:" $(ECO_LOGS)/scan_flush.log

# Equivalence of the ECO'd block's netlist with the patched RTL
eco-equivalence: $(ECO_FINAL) $(ECO_NETLIST)
	DESIGN_JSON=$(ECO_SRC)/design.json WITH_CLOCK_VT=1 $(EQUIVALENCE) $(ECO_HANDOFF)/$(TOP).v $(ECO_SYNTH)/stages $(ECO_BUILD)/eq
