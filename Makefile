SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BLOCK ?= cmp_lane
THREADS ?= 8
BLOCKS := cmp_chain cmp_lane cmp_top

OUT := build/$(BLOCK)
RTL_FILES := $(shell python3 scripts/design_files.py designs/$(BLOCK).json)
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
STAMP := scripts/stamp

KIT_SCRIPTS := flow/lib/kit.tcl flow/lib/util.tcl flow/$(BLOCK)/setup.tcl
FUNC_SDC := constraints/$(BLOCK).func.sdc
# a level may have a placement, tree, route and ECO stage of its own
CTS_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/cts.tcl) flow/lib/cts.tcl)
ROUTE_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/route.tcl) flow/lib/route.tcl)
PLACE_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/place.tcl) flow/lib/place.tcl)
ECO_SCRIPT := $(firstword $(wildcard flow/$(BLOCK)/eco.tcl) flow/lib/eco.tcl)

# the top reads its partitions through their abstracts
PARTITIONS := $(if $(filter cmp_top,$(BLOCK)),cmp_lane cmp_chain)
PART_STREAMS := $(foreach part,$(PARTITIONS),build/$(part)/6_final.gds)
ABSTRACTS := $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef \
  build/$(part)/abstract/$(part)_slow.lib build/$(part)/abstract/$(part)_fast.lib \
  build/$(part)/abstract/$(part)_slow.insertion)

.PHONY: synth floorplan place cts route gds abstract check signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/synth/synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
route: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
abstract: $(OUT)/abstract/$(BLOCK).lef

# content stamps
$(OUT)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(BLOCK)/setup.tcl

$(OUT)/2_floorplan.stamp: $(OUT)/1_synth.stamp $(ABSTRACTS) FORCE
	@$(STAMP) $@ $< $(ABSTRACTS) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl flow/$(BLOCK)/floorplan.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/3_place.stamp: $(OUT)/2_floorplan.stamp FORCE
	@$(STAMP) $@ $< $(PLACE_SCRIPT) flow/lib/scan.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/4_cts.stamp: $(OUT)/3_place.stamp FORCE
	@$(STAMP) $@ $< $(CTS_SCRIPT) flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/5_route.stamp: $(OUT)/4_cts.stamp FORCE
	@$(STAMP) $@ $< $(ROUTE_SCRIPT) flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/5_droute.stamp: $(OUT)/5_route.stamp FORCE
	@$(STAMP) $@ $< flow/lib/droute.tcl flow/lib/kit.tcl flow/lib/util.tcl flow/$(BLOCK)/setup.tcl

# the top's ECO weighs the partitions' clock means by their registers
REGISTER_COUNTS := $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part)_slow.registers)

$(OUT)/5_eco.stamp: $(OUT)/5_droute.stamp FORCE
	@$(STAMP) $@ $< flow/lib/extract.tcl $(ECO_SCRIPT) flow/lib/eco_route.tcl flow/lib/timing.tcl flow/$(BLOCK)/clock.tcl $(KIT_SCRIPTS) $(FUNC_SDC) $(REGISTER_COUNTS)

# the lane moves port registers that stand far from the mean to a better leaf
FINAL_STAMP := $(if $(filter cmp_lane,$(BLOCK)),5_skew,5_eco)

$(OUT)/5_skew.stamp: $(OUT)/5_eco.stamp FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/port_skew.tcl flow/lib/eco_route.tcl flow/lib/timing.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/6_final.stamp: $(OUT)/$(FINAL_STAMP).stamp FORCE
	@$(STAMP) $@ $< flow/lib/final.tcl

$(OUT)/6_gds.stamp: $(OUT)/6_final.stamp $(PART_STREAMS) FORCE
	@$(STAMP) $@ $< $(PART_STREAMS) flow/lib/gds.sh flow/lib/stream_part.py

# views of the routed block; ABSTRACT_STAGE=3_place gives early ones
ABSTRACT_STAGE ?= 6_final
ABSTRACT_FROM := $(if $(filter 3_place,$(ABSTRACT_STAGE)),$(OUT)/3_place.stamp,$(OUT)/6_final.stamp)

$(OUT)/7_abstract.stamp: $(ABSTRACT_FROM) FORCE
	@$(STAMP) $@ $< flow/lib/abstract.tcl flow/lib/timing.tcl $(FUNC_SDC)

# stages
$(OUT)/synth/synth.v: $(OUT)/1_synth.stamp
	mkdir -p $(OUT)/synth
	BLOCK=$(BLOCK) SYNTH_DIR=$(OUT)/synth RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(OUT)/synth/synth.log -c flow/lib/synth.tcl
	tail -n 40 $(OUT)/synth/cells.rpt

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.stamp | $(OUT)/synth/synth.v
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/2_floorplan.log flow/lib/floorplan.tcl

$(OUT)/3_place.odb: $(OUT)/3_place.stamp | $(OUT)/2_floorplan.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/3_place.log $(PLACE_SCRIPT)


$(OUT)/4_cts.odb: $(OUT)/4_cts.stamp | $(OUT)/3_place.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/4_cts.log $(CTS_SCRIPT)

$(OUT)/5_1_grt.odb: $(OUT)/5_route.stamp | $(OUT)/4_cts.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/5_route.log $(ROUTE_SCRIPT)

$(OUT)/5_2_route.odb: $(OUT)/5_droute.stamp | $(OUT)/5_1_grt.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/5_droute.log flow/lib/droute.tcl


$(OUT)/5_3_eco.odb: $(OUT)/5_eco.stamp | $(OUT)/5_2_route.odb
	BLOCK=$(BLOCK) STAGE=5_2_route $(OPENROAD) -log $(OUT)/5_2_extract.log flow/lib/extract.tcl
	BLOCK=$(BLOCK) ECO_IN=5_2_route ECO_OUT=5_3_eco $(OPENROAD) -log $(OUT)/5_eco.log $(ECO_SCRIPT)

# second ECO round, on the first round's extracted wires
$(OUT)/5_4_eco.odb: $(OUT)/5_eco.stamp | $(OUT)/5_3_eco.odb
	BLOCK=$(BLOCK) ECO_IN=5_3_eco ECO_OUT=5_4_eco $(OPENROAD) -log $(OUT)/5_eco2.log $(ECO_SCRIPT)

# Every level takes two rounds. With its repair to 15 ps the chain partition's
# second round ends within 0.1 ps, and a third round stopped in the resizer
# (RSZ-0074, no global route to one pin of a net that it rebuffered).
FINAL_ECO := $(if $(filter cmp_lane,$(BLOCK)),5_5_skew,5_4_eco)

$(OUT)/5_5_skew.odb: $(OUT)/5_skew.stamp | $(OUT)/5_4_eco.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/5_skew.log flow/$(BLOCK)/port_skew.tcl

$(OUT)/6_final.odb: $(OUT)/6_final.stamp | $(OUT)/$(FINAL_ECO).odb
	BLOCK=$(BLOCK) ECO_STAGE=$(FINAL_ECO) $(OPENROAD) -log $(OUT)/6_final.log flow/lib/final.tcl

$(OUT)/6_final.gds: $(OUT)/6_gds.stamp | $(OUT)/6_final.odb
	flow/lib/gds.sh $(BLOCK) > $(OUT)/6_gds.log 2>&1 || { tail -n 20 $(OUT)/6_gds.log; exit 1; }

$(OUT)/abstract/$(BLOCK).lef: $(OUT)/7_abstract.stamp | $(OUT)/$(ABSTRACT_STAGE).odb
	BLOCK=$(BLOCK) CORNER=fast SOURCE_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log $(OUT)/abstract_fast.log flow/lib/abstract.tcl
	BLOCK=$(BLOCK) CORNER=typical SOURCE_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log $(OUT)/abstract_typical.log flow/lib/abstract.tcl
	BLOCK=$(BLOCK) CORNER=slow SOURCE_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log $(OUT)/abstract_slow.log flow/lib/abstract.tcl

ifeq ($(BLOCK),cmp_top)
$(foreach part,$(PARTITIONS),$(eval build/$(part)/abstract/$(part)_slow.lib build/$(part)/abstract/$(part)_fast.lib: build/$(part)/abstract/$(part).lef ;))

build/cmp_lane/abstract/cmp_lane.lef build/cmp_chain/abstract/cmp_chain.lef: FORCE
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) abstract

build/cmp_lane/6_final.gds build/cmp_chain/6_final.gds: FORCE
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) gds
endif

# Every level to GDS, the sign-off at each level, then the project's own
# checks. A level's sign-off stops the target only on SIGNOFF FAIL or ERROR.
signoff:
	$(MAKE) BLOCK=cmp_top gds abstract
	$(MAKE) BLOCK=cmp_lane abstract
	$(MAKE) BLOCK=cmp_chain abstract
	for block in cmp_chain cmp_lane cmp_top; do \
	  signoff run signoff/$$block.toml --out build/signoff/$$block || exit 1; \
	done
	status=0; for mode in func shift; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl \
	    > build/signoff/flat_$${mode}_$$corner.log || status=1; \
	  grep '^FLAT' build/signoff/flat_$${mode}_$$corner.log; \
	done; done; exit $$status
	python3 scripts/scan_shift.py cmp_top build/signoff/cmp_top/layout/final.v \
	  build/signoff/cmp_lane/layout/final.v build/signoff/cmp_chain/layout/final.v
	scripts/fourstate.sh
	python3 scripts/rtl_starts.py designs/cmp_top.json
	python3 scripts/rtl_starts.py designs/cmp_chain.json
	python3 scripts/slvt_share.py build/signoff/cmp_lane/layout/final.v \
	  build/signoff/cmp_chain/layout/final.v build/signoff/cmp_top/layout/final.v
	for block in cmp_chain cmp_lane cmp_top; do \
	  CHECK_DB=build/$$block/6_final.odb $(MAKE) BLOCK=$$block check || exit 1; \
	done

check:
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/check_floorplan.log scripts/check_floorplan.tcl

# per-block shorthands: make cmp_lane-place
$(foreach block,$(BLOCKS),$(foreach stage,synth floorplan place cts route gds abstract check,$(eval $(block)-$(stage): ; $$(MAKE) BLOCK=$(block) $(stage))))

clean:
	rm -rf $(OUT)

FORCE:

# views of both revisions for chip integration
.PHONY: handoff
handoff:
	$(MAKE) BLOCK=cmp_top gds abstract
	scripts/handoff.sh base build/handoff/base
	scripts/handoff.sh eco build/handoff/eco

include eco/eco.mk
