# functional ECO variants
# eco-rtl copies the frozen sources to $(ECO_BUILD)/VARIANT/tree and applies
# the patches of the variant in order, eco1 alone or eco1 then eco2. eco-bench
# runs every bench run there through the sign-off command's design and bench
# checks. The variant's sign-off configuration runs from the project's root and
# reads $(ECO_BUILD)/VARIANT/design.json, a copy of the tree's design file whose
# paths point into the tree.
ECO_BUILD ?= build/eco
VARIANT ?= eco1

ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch
ECO_SOURCES := rtl tb tests design.json doc model constraints flow signoff
ECO_TREE = $(ECO_BUILD)/$(VARIANT)/tree

.PHONY: eco-rtl eco-bench

define ECO_DESIGN_JSON
import json, sys
tree = sys.argv[1]
design = json.load(open(tree + "/design.json"))
def moved(path):
    return [moved(item) for item in path] if isinstance(path, list) else tree + "/" + path
for table, keys in ((design, ["files", "inc", "spec", "model"]), (design["bench"], ["files", "inc", "data"]), (design["flow"], ["config", "sdc"])):
    for key in keys:
        if table.get(key):
            table[key] = moved(table[key])
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN_JSON

eco-rtl:
	@if [ -z "$(ECO_PATCHES_$(VARIANT))" ]; then echo "eco-rtl: VARIANT is eco1 or eco2, not '$(VARIANT)'"; exit 1; fi
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -a $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES_$(VARIANT)); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_TREE) < $$patch || exit 1; \
	done
	$(PYTHON) -c "$$ECO_DESIGN_JSON" $(ECO_TREE) > $(ECO_BUILD)/$(VARIANT)/design.json

eco-bench: eco-rtl
	cd $(ECO_TREE) && signoff run signoff/wbp.toml --only design,bench --out $(abspath $(ECO_BUILD))/$(VARIANT)/signoff
