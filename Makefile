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

# the top reads its partitions through their abstracts
PARTITIONS := $(if $(filter cmp_top,$(BLOCK)),cmp_lane cmp_chain)
ABSTRACTS := $(foreach part,$(PARTITIONS),build/$(part)/abstract/$(part).lef \
  build/$(part)/abstract/$(part)_slow.lib build/$(part)/abstract/$(part)_fast.lib)

.PHONY: synth floorplan place abstract check clean FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/synth/synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
abstract: $(OUT)/abstract/$(BLOCK).lef

# content stamps
$(OUT)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(BLOCK)/setup.tcl

$(OUT)/2_floorplan.stamp: $(OUT)/1_synth.stamp $(ABSTRACTS) FORCE
	@$(STAMP) $@ $< $(ABSTRACTS) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl flow/$(BLOCK)/floorplan.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/3_place.stamp: $(OUT)/2_floorplan.stamp FORCE
	@$(STAMP) $@ $< flow/lib/place.tcl flow/lib/scan.tcl $(KIT_SCRIPTS) $(FUNC_SDC)

$(OUT)/4_abstract.stamp: $(OUT)/3_place.stamp FORCE
	@$(STAMP) $@ $< flow/lib/abstract.tcl

# stages
$(OUT)/synth/synth.v: $(OUT)/1_synth.stamp
	mkdir -p $(OUT)/synth
	BLOCK=$(BLOCK) SYNTH_DIR=$(OUT)/synth RTL_FILES="$(RTL_FILES)" \
	  yosys -q -l $(OUT)/synth/synth.log -c flow/lib/synth.tcl
	tail -n 40 $(OUT)/synth/cells.rpt

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.stamp | $(OUT)/synth/synth.v
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/2_floorplan.log flow/lib/floorplan.tcl

$(OUT)/3_place.odb: $(OUT)/3_place.stamp | $(OUT)/2_floorplan.odb
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/3_place.log flow/lib/place.tcl

$(OUT)/abstract/$(BLOCK).lef: $(OUT)/4_abstract.stamp | $(OUT)/3_place.odb
	BLOCK=$(BLOCK) CORNER=fast SOURCE_STAGE=3_place $(OPENROAD) -log $(OUT)/abstract_fast.log flow/lib/abstract.tcl
	BLOCK=$(BLOCK) CORNER=slow SOURCE_STAGE=3_place $(OPENROAD) -log $(OUT)/abstract_slow.log flow/lib/abstract.tcl

ifeq ($(BLOCK),cmp_top)
$(foreach part,$(PARTITIONS),$(eval build/$(part)/abstract/$(part)_slow.lib build/$(part)/abstract/$(part)_fast.lib: build/$(part)/abstract/$(part).lef ;))

build/cmp_lane/abstract/cmp_lane.lef build/cmp_chain/abstract/cmp_chain.lef: FORCE
	$(MAKE) BLOCK=$(word 2,$(subst /, ,$@)) abstract
endif

check:
	BLOCK=$(BLOCK) $(OPENROAD) -log $(OUT)/check_floorplan.log scripts/check_floorplan.tcl

# per-block shorthands: make cmp_lane-place
$(foreach block,$(BLOCKS),$(foreach stage,synth floorplan place abstract check,$(eval $(block)-$(stage): ; $$(MAKE) BLOCK=$(block) $(stage))))

clean:
	rm -rf $(OUT)

FORCE:
