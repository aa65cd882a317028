# Final revision sources, included by the Makefile

FINAL_DIR := $(BUILD)/final
FINAL_SRC := $(FINAL_DIR)/src

# Patches apply in this order: RTL, then model and bench where present, then
# any other patch by name. The documents are copied too, because the design
# descriptions name the specification.
FINAL_FIRST := $(addprefix eco/final/,rtl.patch model.patch tb.patch)
FINAL_PATCHES = eco/final/rtl.patch $(wildcard $(wordlist 2,3,$(FINAL_FIRST))) \
  $(filter-out $(FINAL_FIRST),$(sort $(wildcard eco/final/*.patch)))
FINAL_COPY := rtl model models tb tests doc designs design.json
FINAL_INPUTS = $(shell find $(FINAL_COPY) -type f ! -path '*/__pycache__/*' | sort)

# Point every source path of each design description into the patched
# copy. A path that the copy lacks fails the target.
define final_json
import glob, json, os, sys

source, out = sys.argv[1], sys.argv[2]

def moved(path):
    target = os.path.join(source, path)
    if not os.path.exists(target):
        sys.exit(f"final-src: {path} is not in {source}")
    return target

def moved_list(table, key):
    if key in table:
        table[key] = [moved(path) for path in table[key]]

for name in ["design.json"] + sorted(glob.glob("designs/*.json", root_dir=source)):
    with open(os.path.join(source, name)) as handle:
        design = json.load(handle)
    moved_list(design, "files")
    moved_list(design, "inc")
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    if "bench" in design:
        for key in ("files", "inc", "data"):
            moved_list(design["bench"], key)
        cases = moved("tests/cases")
        design["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in design["bench"].get("plusargs", [])]
    for macro in design.get("macros", []):
        moved_list(macro, "model")
    target = os.path.join(out, name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"final-src: wrote {target}")
endef
export final_json

$(FINAL_DIR)/src.sig: FORCE
	$(call signature,$(FINAL_INPUTS) $(FINAL_PATCHES) flow/final.mk,$(FINAL_PATCHES))
$(FINAL_DIR)/design.json: $(FINAL_DIR)/src.sig
	@echo "final-src: copying the sources to $(FINAL_SRC)"
	@rm -rf $(FINAL_SRC).new $(FINAL_SRC).old
	@mkdir -p $(FINAL_SRC).new
	@cp -r $(FINAL_COPY) $(FINAL_SRC).new/
	@for patch in $(FINAL_PATCHES); do \
	  echo "final-src: applying $$patch"; \
	  patch -p1 -d $(FINAL_SRC).new --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "final-src: $$patch does not apply"; exit 1; }; \
	done
	@# swap the copy in at once, since runs may be reading the old one
	@if [ -d $(FINAL_SRC) ]; then mv $(FINAL_SRC) $(FINAL_SRC).old; fi
	@mv $(FINAL_SRC).new $(FINAL_SRC)
	@rm -rf $(FINAL_SRC).old
	@python3 -c "$$final_json" $(FINAL_SRC) $(FINAL_DIR)

.PHONY: final-src
final-src: $(FINAL_DIR)/design.json
