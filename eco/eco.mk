# Functional ECO after release 1.1. The 1.1 RTL in rtl/ stays as it is; the
# change is the patches in eco/, applied in name order to a copy of rtl/, tb/,
# model/, tests/ and design.json in build/eco/src. The copy's design.json
# names the copied files (build/eco/src/...), lists any RTL file that a patch
# adds, and leaves constraints/, doc/ and flow/ at the originals.
#
# The copy is made again only when the contents of its inputs change: a stamp
# holds their SHA-256, rewritten only when it differs. Python's byte-code
# caches are no input, so that a model test run beside a copy's users does
# not make the copy again under them.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_COPIED := rtl tb model tests tools
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')) design.json $(ECO_PATCHES) eco/eco.mk

.PHONY: eco-src eco-units eco-signoff-function
eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/stamps/src.sha256: FORCE
	$(call stamp,$(ECO_INPUTS))

# Copy, patch (any reject fails), then rewrite design.json; a failed run
# leaves no copy
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src.sha256
	@echo "eco-src: copy and patch into $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@cp design.json $(ECO_SRC)/design.json
	@for p in $(ECO_PATCHES); do \
	    echo "eco-src: apply $$p"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$p < /dev/null || \
	        { echo "eco-src: $$p does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@if [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then \
	    echo "eco-src: patch left rejects"; rm -rf $(ECO_SRC); exit 1; \
	fi
	@python3 -c "$$ECO_DESIGN_JSON" $(ECO_SRC) $(ECO_COPIED) || { rm -rf $(ECO_SRC); exit 1; }
	@echo "eco-src: $(ECO_SRC)/design.json"

# Rewrites the copy's design.json: every path string under a copied folder
# gains the copy's prefix, and each RTL file of the copy that the list lacks
# joins "files" in name order, after the package
define ECO_DESIGN_JSON
import json, os, sys
src, copied = sys.argv[1], sys.argv[2:]
path = os.path.join(src, "design.json")
design = json.load(open(path))
files = design["files"]
listed = set(files)
for name in sorted(os.listdir(os.path.join(src, "rtl"))):
    new = "rtl/" + name
    if name.endswith(".sv") and new not in listed:
        at = next((i for i, f in enumerate(files) if i > 0 and f.startswith("rtl/") and f > new), len(files))
        files.insert(at, new)
        print("eco-src: design.json lists " + new)
def move(value):
    if isinstance(value, str):
        if value.split("/")[0] in copied:
            return src + "/" + value
        return value
    if isinstance(value, list):
        return [move(v) for v in value]
    if isinstance(value, dict):
        return {k: move(v) for k, v in value.items()}
    return value
design = move(design)
for f in design["files"] + design.get("bench", {}).get("files", []):
    if not os.path.exists(f):
        sys.exit("eco-src: design.json names a missing " + f)
with open(path + ".new", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
os.replace(path + ".new", path)
endef
export ECO_DESIGN_JSON

# Unit benches and function checks of the patched copy, as the release's
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
eco-units: eco-src
	@status=0; for runner in $(ECO_SRC)/tests/units/run_*.sh; do \
	    echo "eco-units: $$runner"; bash $$runner || status=1; \
	done; exit $$status

eco-signoff-function: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_eco

