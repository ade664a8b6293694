# Release 1.6's change, the reset assertion kept off registers that the reset
# leaves alone, as patches in eco/reset/ on top of release 1.5's. make
# reset-src copies rtl/, tb/, model/, tests/, tools/ and design.json to
# build/m2g1/src and applies release 1.2's patches, then 1.5's, then these,
# in name order. The 1.5 copy in build/m1g1/src stays as it is. Included by
# the Makefile after eco/overrun.mk.
#
#   make reset-src       the patched copy
#   make reset-units     its unit benches
#   make reset-signoff-function  its function checks (design, bench, coverage, mutants)

RESET_BUILD := build/m2g1
RESET_SRC := $(RESET_BUILD)/src
RESET_PATCHES := $(sort $(wildcard eco/reset/*.patch))
RESET_INPUTS = $(OVERRUN_INPUTS) $(RESET_PATCHES) eco/reset.mk

.PHONY: reset-src reset-units reset-signoff-function
reset-src: $(RESET_SRC)/design.json

$(RESET_BUILD)/stamps/src.sha256: FORCE
	$(call stamp,$(RESET_INPUTS))

$(RESET_SRC)/design.json: $(RESET_BUILD)/stamps/src.sha256
	@echo "reset-src: copy and patch into $(RESET_SRC)"
	@test -n "$(RESET_PATCHES)" || { echo "reset-src: no patches in eco/reset"; exit 1; }
	@rm -rf $(RESET_SRC)
	@mkdir -p $(RESET_SRC)
	@cp -r $(ECO_COPIED) $(RESET_SRC)/
	@cp design.json $(RESET_SRC)/design.json
	@for p in $(ECO_PATCHES) $(OVERRUN_PATCHES) $(RESET_PATCHES); do \
	    echo "reset-src: apply $$p"; \
	    patch -p1 --no-backup-if-mismatch -d $(RESET_SRC) -i $(CURDIR)/$$p < /dev/null || \
	        { echo "reset-src: $$p does not apply"; rm -rf $(RESET_SRC); exit 1; }; \
	done
	@if [ -n "$$(find $(RESET_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	    echo "reset-src: patch left rejects"; rm -rf $(RESET_SRC); exit 1; \
	fi
	@python3 -c "$$ECO_DESIGN_JSON" $(RESET_SRC) $(ECO_COPIED) || { rm -rf $(RESET_SRC); exit 1; }
	@echo "reset-src: $(RESET_SRC)/design.json"

# The copy's design description at the 1.1 GHz grade, for sign-off
RESET_DESIGN := $(RESET_BUILD)/design.json
$(RESET_DESIGN): $(RESET_SRC)/design.json flow/grade.mk
	@mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_JSON" $< $@ $(GRADE_CLK_NS) constraints/$(TOP)_$(GRADE).func.sdc

# Unit benches and function checks of the patched copy
RESET_SIGNOFF_CONFIG := signoff/$(TOP)_1g1_eco3.toml
reset-units: reset-src
	@status=0; for runner in $(RESET_SRC)/tests/units/run_*.sh; do \
	    echo "reset-units: $$runner"; bash $$runner || status=1; \
	done; exit $$status

reset-signoff-function: reset-src $(RESET_DESIGN)
	signoff run $(RESET_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco3
