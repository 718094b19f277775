# functional ECO variants
# eco-rtl copies the frozen sources to $(ECO_BUILD)/VARIANT/tree and applies
# the patches of the variant in order, eco1 alone or eco1 then eco2. eco-bench
# runs every bench run there through the sign-off command's design and bench
# checks.
ECO_BUILD ?= build/eco
VARIANT ?= eco1

ECO_PATCHES_eco1 := eco/eco1.patch
ECO_PATCHES_eco2 := eco/eco1.patch eco/eco2.patch
ECO_SOURCES := rtl tb tests design.json doc model constraints flow signoff
ECO_TREE = $(ECO_BUILD)/$(VARIANT)/tree

.PHONY: eco-rtl eco-bench

eco-rtl:
	@if [ -z "$(ECO_PATCHES_$(VARIANT))" ]; then echo "eco-rtl: VARIANT is eco1 or eco2, not '$(VARIANT)'"; exit 1; fi
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -a $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES_$(VARIANT)); do \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_TREE) < $$patch || exit 1; \
	done

eco-bench: eco-rtl
	cd $(ECO_TREE) && signoff run signoff/wbp.toml --only design,bench --out $(abspath $(ECO_BUILD))/$(VARIANT)/signoff
