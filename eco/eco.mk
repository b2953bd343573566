ECO_SRC ?= build/eco/src
ECO_COPY := rtl model tb tests designs signoff constraints macros flow scripts doc
ECO_PATCHES := $(sort $(wildcard eco/*/*.patch))

.PHONY: eco-src

# Patches go on without fuzz, so that one whose context has moved stops the
# target rather than landing in the wrong place.
eco-src:
	test -n "$(ECO_PATCHES)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPY) $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "$$file"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done

# revisions on the routed databases
ECO_PATCH_cmp_chain := eco/1_chain_arbiter
ECO_MODULE_cmp_chain := cmp_chain_arbiter_refusal
ECO_PATCH_cmp_top := eco/2_min_hits
ECO_MODULE_cmp_top := cmp_top_estimator_min_hits

.PHONY: eco-cmp_chain eco-cmp_top

# The whole revision is synthesized again from the patched copy, as the
# flow synthesizes the base, so that sign-off can prove the layout against it.
define eco_rules
eco-$(1): build/eco/$(1)/synth/synth.v build/eco/$(1)/abstract/$(1).lef

build/eco/$(1)/1_synth.stamp: eco-src FORCE
	@$$(STAMP) $$@ $$$$(python3 scripts/design_files.py designs/$(1)-eco.json) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl

build/eco/$(1)/synth/synth.v: build/eco/$(1)/1_synth.stamp
	mkdir -p build/eco/$(1)/synth
	BLOCK=$(1) SYNTH_DIR=build/eco/$(1)/synth RTL_FILES="$$$$(python3 scripts/design_files.py designs/$(1)-eco.json)" \
	  yosys -q -l build/eco/$(1)/synth/synth.log -c flow/lib/synth.tcl
	tail -n 40 build/eco/$(1)/synth/cells.rpt

build/eco/$(1)/patch.stamp: FORCE
	@$$(STAMP) $$@ $(ECO_PATCH_$(1))/$(ECO_MODULE_$(1)).sv eco/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl

build/eco/$(1)/patch.v: build/eco/$(1)/patch.stamp
	BLOCK=$(1) PATCH_TOP=$(ECO_MODULE_$(1)) PATCH_FILES=$(ECO_PATCH_$(1))/$(ECO_MODULE_$(1)).sv PATCH_NETLIST=$$@ \
	  yosys -q -l build/eco/$(1)/patch.log -c eco/synth.tcl
	tail -n 20 build/eco/$(1)/patch.cells.rpt

build/eco/$(1)/6_final.stamp: build/eco/$(1)/patch.v FORCE
	@$$(STAMP) $$@ $$< build/$(1)/6_final.odb $(ECO_PATCH_$(1))/eco.tcl eco/patch.tcl flow/lib/eco_route.tcl \
	  flow/lib/timing.tcl flow/lib/util.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl constraints/$(1).func.sdc

build/eco/$(1)/6_final.odb: build/eco/$(1)/6_final.stamp
	ECO_BASE=build/$(1)/6_final.odb ECO_DIR=build/eco/$(1) $$(OPENROAD) -log build/eco/$(1)/6_final.log $(ECO_PATCH_$(1))/eco.tcl

build/eco/$(1)/eco_limits.log: build/eco/$(1)/6_final.odb
	$$(OPENROAD) -python scripts/eco_limits.py build/$(1)/6_final.odb $$< | tee $$@

build/eco/$(1)/abstract/$(1).lef: build/eco/$(1)/eco_limits.log
	THREADS=$$(THREADS) eco/views.sh $(1) build/eco
endef

$(foreach block,cmp_chain cmp_top,$(eval $(call eco_rules,$(block))))

# The top's views take the revised chain partition's stream and abstract.
build/eco/cmp_top/abstract/cmp_top.lef: build/eco/cmp_chain/abstract/cmp_chain.lef
