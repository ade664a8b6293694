# Release 1.5's functional change, the solve-time overrun flag in status bit
# 34, as patches in eco/overrun/ on top of release 1.2's in eco/. make
# overrun-src copies rtl/, tb/, model/, tests/, tools/ and design.json to
# build/m1g1/src, applies release 1.2's patches and then these, in name
# order, and rewrites the copy's design.json as make eco-src does. The
# 1.2 copy in build/eco/src, and so releases 1.2 to 1.4, stay as they are.
# Included by the Makefile.
#
#   make overrun-src       the patched copy
#   make overrun-units     its unit benches
#   make overrun-signoff-function  its function checks (design, bench, coverage, mutants)

OVERRUN_BUILD := build/m1g1
OVERRUN_SRC := $(OVERRUN_BUILD)/src
OVERRUN_PATCHES := $(sort $(wildcard eco/overrun/*.patch))
OVERRUN_INPUTS = $(ECO_INPUTS) $(OVERRUN_PATCHES) eco/overrun.mk

.PHONY: overrun-src overrun-units overrun-signoff-function
overrun-src: $(OVERRUN_SRC)/design.json

$(OVERRUN_BUILD)/stamps/src.sha256: FORCE
	$(call stamp,$(OVERRUN_INPUTS))

# Copy, patch (any reject fails), then rewrite design.json; a failed run
# leaves no copy
$(OVERRUN_SRC)/design.json: $(OVERRUN_BUILD)/stamps/src.sha256
	@echo "overrun-src: copy and patch into $(OVERRUN_SRC)"
	@test -n "$(OVERRUN_PATCHES)" || { echo "overrun-src: no patches in eco/overrun"; exit 1; }
	@rm -rf $(OVERRUN_SRC)
	@mkdir -p $(OVERRUN_SRC)
	@cp -r $(ECO_COPIED) $(OVERRUN_SRC)/
	@cp design.json $(OVERRUN_SRC)/design.json
	@for p in $(ECO_PATCHES) $(OVERRUN_PATCHES); do \
	    echo "overrun-src: apply $$p"; \
	    patch -p1 --no-backup-if-mismatch -d $(OVERRUN_SRC) -i $(CURDIR)/$$p < /dev/null || \
	        { echo "overrun-src: $$p does not apply"; rm -rf $(OVERRUN_SRC); exit 1; }; \
	done
	@if [ -n "$$(find $(OVERRUN_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	    echo "overrun-src: patch left rejects"; rm -rf $(OVERRUN_SRC); exit 1; \
	fi
	@python3 -c "$$ECO_DESIGN_JSON" $(OVERRUN_SRC) $(ECO_COPIED) || { rm -rf $(OVERRUN_SRC); exit 1; }
	@echo "overrun-src: $(OVERRUN_SRC)/design.json"

# The copy's design description at the 1.1 GHz grade, for sign-off
OVERRUN_DESIGN := $(OVERRUN_BUILD)/design.json
$(OVERRUN_DESIGN): $(OVERRUN_SRC)/design.json flow/grade.mk
	@mkdir -p $(@D)
	python3 -c "$$GRADE_DESIGN_JSON" $< $@ $(GRADE_CLK_NS) constraints/$(TOP)_$(GRADE).func.sdc

# Unit benches and function checks of the patched copy
OVERRUN_SIGNOFF_CONFIG := signoff/$(TOP)_1g1_eco2.toml
overrun-units: overrun-src
	@status=0; for runner in $(OVERRUN_SRC)/tests/units/run_*.sh; do \
	    echo "overrun-units: $$runner"; bash $$runner || status=1; \
	done; exit $$status

overrun-signoff-function: overrun-src $(OVERRUN_DESIGN)
	signoff run $(OVERRUN_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco2

