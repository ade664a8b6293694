# Back end: clock tree, routing, ECO, final database, hand-off views and the
# project's own checks. Programs come from tools/backend.mk; results go to
# build/backend. Included by the Makefile, whose stamp macro and settings it
# uses.

include tools/backend.mk

BACKEND := build/backend
export BACKEND_BUILD := $(BACKEND)
BACKEND_STAMPS := $(BACKEND)/stamps
BACKEND_LOGS := $(BACKEND)/logs
HANDOFF := $(BACKEND)/handoff
BACKEND_SETTINGS := $(FLOW_SETTINGS) flow/backend_common.tcl tools/backend.mk flow/backend.mk
FINAL := $(BACKEND)/final.def
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: cts route eco finish gds views handoff-sdc final-image floorplan-image handoff power-sources \
    clock-report check-hold-cells check-vt scan-flush backend-checks backend-check-cases clean-backend \
    hold-cells-report

cts: $(BACKEND)/cts.def
route: $(BACKEND)/route.def
eco: $(BACKEND)/eco.def
finish: $(FINAL)
gds: $(HANDOFF)/$(TOP).gds
views: $(foreach corner,SS TT FF,$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
    $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pins.rst
handoff-sdc: $(HANDOFF)/$(TOP).func.sdc $(HANDOFF)/$(TOP).shift.sdc
final-image: $(BACKEND)/reports/$(TOP)_routed.png
floorplan-image: $(BACKEND)/reports/$(TOP)_floorplan.png
power-sources: $(BACKEND)/power_sources.toml
handoff: finish gds views handoff-sdc final-image floorplan-image power-sources \
    $(HANDOFF)/$(TOP).clock.txt
backend-checks: clock-report check-hold-cells check-vt scan-flush

# Run a step with its log, and show the end of the log when it fails
define backend_run
	@mkdir -p $(BACKEND_LOGS)
	@echo "$(1): $(2)"
	@$(2) > $(BACKEND_LOGS)/$(1).log 2>&1 || (tail -30 $(BACKEND_LOGS)/$(1).log; exit 1)
endef

# Stages, each from the checkpoint of the one before
cts_INPUT := $(PLACED)
route_INPUT := $(BACKEND)/cts.def
eco_INPUT := $(BACKEND)/route.def
finish_INPUT := $(BACKEND)/eco.def
cts_EXTRA := $(FUNC_SDC)
route_EXTRA := $(FUNC_SDC)
eco_EXTRA := $(FUNC_SDC)
finish_EXTRA := $(FUNC_SDC)

define backend_stage
$(BACKEND_STAMPS)/$(1).sha256: FORCE | $$($(1)_INPUT)
	$$(call stamp,$$($(1)_INPUT) $$($(1)_EXTRA) flow/$(1).tcl $(BACKEND_SETTINGS))

$(BACKEND)/$(2).def: $(BACKEND_STAMPS)/$(1).sha256
	$$(call backend_run,$(1),$$($(3)_TOOL) flow/$(1).tcl)
endef
$(eval $(call backend_stage,cts,cts,CTS))
$(eval $(call backend_stage,route,route,ROUTE))
$(eval $(call backend_stage,eco,eco,ECO))
$(eval $(call backend_stage,finish,final,FINISH))

# Vt flavors in the layout: the logic's LVT and RVT, and the clock tree's
# SLVT (flow/config.tcl)
LAYOUT_VTS := L R SL

# GDS: wiring by the platform's layer map, cells from the kit's layouts
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(LAYOUT_VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(KIT)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,$(LAYOUT_VTS),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(HANDOFF)/$(TOP).gds: $(FINAL) flow/gds.py
	@mkdir -p $(HANDOFF)
	$(call backend_run,gds,$(GDS_TOOL) -rd design=$(TOP) -rd def_file=$(FINAL) -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_gds="$(GDS_CELLS)" -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd out_file=$@ -r flow/gds.py)

# Timing views one corner a session: each writes its corner's Liberty and
# SPEF, and the SS session the abstract too
$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(FINAL) flow/views.tcl $(FUNC_SDC) $(BACKEND_SETTINGS)
	$(call backend_run,views_$*,env VIEW_CORNER=$* $(VIEWS_TOOL) flow/views.tcl)

$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_SS.lib
	@test -f $@ || (echo "$@ comes from the SS views session: remove $< and run make views"; exit 1)

# The final netlist comes from the finish stage
$(HANDOFF)/$(TOP).v: $(FINAL)
	@test -f $@ || (echo "$@ comes from the finish stage: remove $(FINAL) and run make finish"; exit 1)

# Pin table from the final DEF; doc/pins.rst is its committed copy
$(HANDOFF)/$(TOP).pins.rst: $(FINAL) scripts/pin_table.py
	@mkdir -p $(HANDOFF)
	python3 scripts/pin_table.py $(FINAL) $@

$(HANDOFF)/$(TOP).%.sdc: $(FINAL) flow/handoff_sdc.tcl constraints/$(SDC_NAME).%.sdc $(BACKEND_SETTINGS)
	$(call backend_run,sdc_$*,env SDC_MODE=$* $(HANDOFF_SDC_TOOL) flow/handoff_sdc.tcl)

$(BACKEND)/reports/$(TOP)_routed.png: $(FINAL) flow/final_image.tcl
	$(call backend_run,final_image,$(FINAL_IMAGE_TOOL) flow/final_image.tcl)

# Floorplan picture: logic cells, macros by group, channels and island
$(BACKEND)/reports/$(TOP)_floorplan.png: $(FINAL) flow/floorplan_image.py
	$(call backend_run,floorplan_image,$(FLOORPLAN_IMAGE_TOOL) -rd def_file=$(FINAL) -rd lef_files="$(GDS_LEFS)" \
	    -rd out_file=$@ -r flow/floorplan_image.py)

# IR feed points for sign-off's [power] sources
$(BACKEND)/power_sources.toml: $(FINAL) flow/power_sources.py
	python3 flow/power_sources.py $(FINAL) $@

# Clock report: a hand-off file whatever its verdict, and a check of
# insertion, skew and lead. A missed target fails only the clock-report
# check; a report without its verdict line fails here.
$(HANDOFF)/$(TOP).clock.txt: $(FINAL) scripts/clock_report.tcl
	@mkdir -p $(BACKEND_LOGS)
	@rm -f $@
	@echo "clock report: env CLOCK_STAGE=final $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl"
	-@env CLOCK_STAGE=final $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl > $(BACKEND_LOGS)/clock_report.log 2>&1
	@grep -q "^clock report: \(PASS\|FAIL\)$$" $@ 2>/dev/null || (tail -30 $(BACKEND_LOGS)/clock_report.log; rm -f $@; exit 1)

clock-report: $(HANDOFF)/$(TOP).clock.txt
	@grep "^clock report:" $<
	@grep -q "^clock report: PASS$$" $<

check-hold-cells: $(FINAL)
	python3 scripts/check_hold_cells.py $(FINAL) $(BACKEND)/hold_cells/*.txt

# Endpoints served by the ECO's hold buffers, by macro and module
hold-cells-report: $(FINAL)
	$(call backend_run,hold_cells_report,env HOLD_STAGES=eco HOLD_REPORT=$(BACKEND)/reports/hold_cells_eco.txt $(HOLD_REPORT_TOOL) scripts/hold_cells_report.tcl)
	@sed -n 1,12p $(BACKEND)/reports/hold_cells_eco.txt

check-vt: $(FINAL)
	python3 scripts/check_vt.py $(FINAL)

# Scan flush. The kit's cell models are RVT only, so the LVT and SLVT ones
# are copies with the names changed.
SCAN := $(BACKEND)/scan
KIT_MODELS := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT)/verilog/stdcell/empty.v
$(SCAN)/models_%.v: $(KIT_MODELS)
	@mkdir -p $(SCAN)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@
SCAN_MODELS := $(SCAN)/models_L.v $(SCAN)/models_SL.v

SCAN_SOURCES := $(KIT_MODELS) $(SCAN_MODELS) tb/fakeram_256x128.sv tests/scan/scan_flush_tb.sv

# The bench takes the count of scan flops as a plusarg, from a file of
# arguments
$(SCAN)/%.f: $(SCAN)/%.v
	echo "+scan_flops=$$(grep -c '^ *SDFH' $<)" > $@

$(SCAN)/final.v: $(FINAL)
	@mkdir -p $(SCAN)
	cp $(HANDOFF)/$(TOP).v $@

scan-flush: $(SCAN)/final.v $(SCAN)/final.f $(SCAN_MODELS)
	$(call backend_run,scan_flush,$(SCAN_SIM) $(SCAN_SOURCES) $(SCAN)/final.v -f $(SCAN)/final.f)
	@grep "scan flush:" $(BACKEND_LOGS)/scan_flush.log

$(SCAN)/broken_chain.v: $(SCAN)/final.v tests/cases/scan_broken_chain.sed
	sed -f tests/cases/scan_broken_chain.sed $< > $@

# Each bad input must make its check fail, with the failure named
backend-check-cases: $(SCAN)/broken_chain.v $(SCAN)/broken_chain.f $(SCAN_MODELS)
	@mkdir -p $(BACKEND_LOGS) $(SCAN)
	@echo "case tests/cases/clock_skew.v, expects a skew failure"
	@if env CLOCK_NETLIST=tests/cases/clock_skew.v CLOCK_SDC=tests/cases/clock_skew.sdc \
	    CLOCK_REPORT=$(BACKEND)/reports/clock_skew_case.txt \
	    $(CLOCK_REPORT_TOOL) scripts/clock_report.tcl > $(BACKEND_LOGS)/case_clock_skew.log 2>&1; then \
	    echo "  the check passed"; exit 1; fi
	@grep "^FAIL clk .* skew" $(BACKEND)/reports/clock_skew_case.txt
	@echo "case tests/cases/hold_cells_over.def, expects too much hold area"
	@if python3 scripts/check_hold_cells.py tests/cases/hold_cells_over.def tests/cases/hold_cells_over.txt \
	    > $(BACKEND_LOGS)/case_hold_cells.log 2>&1; then echo "  the check passed"; exit 1; fi
	@grep "^FAIL hold cells take" $(BACKEND_LOGS)/case_hold_cells.log
	@echo "case tests/cases/vt_over.def, expects too many SLVT cells"
	@if python3 scripts/check_vt.py tests/cases/vt_over.def > $(BACKEND_LOGS)/case_vt.log 2>&1; then \
	    echo "  the check passed"; exit 1; fi
	@grep "^FAIL SLVT" $(BACKEND_LOGS)/case_vt.log
	@echo "case tests/cases/scan_broken_chain.sed, expects a broken chain"
	@if $(SCAN_SIM) $(SCAN_SOURCES) $(SCAN)/broken_chain.v -f $(SCAN)/broken_chain.f \
	    > $(BACKEND_LOGS)/case_scan_broken.log 2>&1; then echo "  the simulation passed"; exit 1; fi
	@grep "gives back no pattern" $(BACKEND_LOGS)/case_scan_broken.log

clean-backend:
	rm -rf $(BACKEND)
