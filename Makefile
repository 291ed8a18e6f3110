# donghae-seq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

.PHONY: FORCE all
FORCE:

all: place-top

#############################################################################
# Flow from synthesis to detailed placement, one level at a time
#############################################################################

LEVEL ?= seq_site
LOOKAHEAD_LINES ?= 4
SITE_WIDTH ?= 950
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SITE_SDC ?= constraints/seq_site.func.sdc
TOP_SDC ?= constraints/donghae_seq.func.sdc

BUILD_DIR := build/$(LEVEL)
SITE_VIEWS := build/seq_site/abstract
SDC_FILE := $(if $(filter seq_site,$(LEVEL)),$(SITE_SDC),$(TOP_SDC))
SDC_INPUTS := $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))$(LEVEL).*.sdc))

export LEVEL LOOKAHEAD_LINES SITE_WIDTH RTL_FILES SDC_FILE BUILD_DIR
export FLOW_DIR := flow
export BLOCK_VIEWS := $(SITE_VIEWS)
export TMPDIR := /tmp

YOSYS := yosys
OPENROAD := openroad -exit -no_init

# Content stamps
# A stamp holds the sha256 of a stage's input files and of the settings given to it. It is rewritten
# only when that sum changes, so a stage reruns when its inputs change in content, not in date.
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run, with its log and wall time
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	  tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/times.txt
endef

SETTINGS := flow/kit.tcl flow/$(LEVEL).tcl
LAYOUT_INPUTS := $(SETTINGS) flow/setup.tcl
ifeq ($(LEVEL),donghae_seq)
LAYOUT_INPUTS += $(SITE_VIEWS)/seq_site.lef $(SITE_VIEWS)/seq_site_slow.lib
endif

# Synthesis
$(BUILD_DIR)/1_synth.stamp: $(RTL_FILES) flow/synth.tcl flow/abc.script $(SETTINGS) FORCE
	$(call content_stamp,$^,LOOKAHEAD_LINES=$(LOOKAHEAD_LINES))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.stamp
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

# Floorplan
$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^,SITE_WIDTH=$(SITE_WIDTH))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# Scan flops, ahead of the grid
$(BUILD_DIR)/3_scan.stamp: $(BUILD_DIR)/2_floorplan.odb flow/scan.tcl $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/3_scan.stamp
	$(call run_stage,3_scan,$(OPENROAD) flow/scan.tcl)

# Power grid
$(BUILD_DIR)/4_pdn.stamp: $(BUILD_DIR)/3_scan.odb flow/pdn.tcl flow/pdn_$(LEVEL).tcl $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/4_pdn.stamp
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

# Global placement
$(BUILD_DIR)/5_gplace.stamp: $(BUILD_DIR)/4_pdn.odb flow/global_place.tcl $(SDC_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/5_gplace.odb: $(BUILD_DIR)/5_gplace.stamp
	$(call run_stage,5_gplace,$(OPENROAD) flow/global_place.tcl)

# Detailed placement
$(BUILD_DIR)/6_dplace.stamp: $(BUILD_DIR)/5_gplace.odb flow/detail_place.tcl $(SDC_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/6_dplace.odb: $(BUILD_DIR)/6_dplace.stamp
	$(call run_stage,6_dplace,$(OPENROAD) flow/detail_place.tcl)

# Site abstract for the top, one session for each corner
ifeq ($(LEVEL),seq_site)
$(SITE_VIEWS)/abstract.stamp: $(BUILD_DIR)/6_dplace.odb flow/abstract.tcl $(SDC_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

SITE_VIEW_FILES := $(SITE_VIEWS)/seq_site.lef $(foreach corner,slow typ fast,$(SITE_VIEWS)/seq_site_$(corner).lib)
$(SITE_VIEW_FILES) &: $(SITE_VIEWS)/abstract.stamp
	$(call run_stage,7_abstract_slow,CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,7_abstract_typ,CORNER=typ $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,7_abstract_fast,CORNER=fast $(OPENROAD) flow/abstract.tcl)
else
$(SITE_VIEWS)/%:
	$(MAKE) LEVEL=seq_site abstract
endif

# Picture of the placed layout
$(BUILD_DIR)/$(LEVEL).png: $(BUILD_DIR)/6_dplace.odb flow/layout_image.tcl flow/layout_image.py
	$(call run_stage,image,$(OPENROAD) flow/layout_image.tcl)

.PHONY: synth floorplan scan pdn gplace place abstract place-top image flow-clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
gplace: $(BUILD_DIR)/5_gplace.odb
place: $(BUILD_DIR)/6_dplace.odb
image: $(BUILD_DIR)/$(LEVEL).png

abstract:
	$(MAKE) LEVEL=seq_site $(SITE_VIEWS)/seq_site.lef

place-top: abstract
	$(MAKE) LEVEL=donghae_seq place

flow-clean:
	rm -rf $(BUILD_DIR)

#############################################################################
# Floorplan and scan check on the placed database
#############################################################################

.PHONY: check-floorplan check-floorplan-fails

check-floorplan: $(BUILD_DIR)/6_dplace.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy whose first macro is flipped, and name the orientation.
check-floorplan-fails: $(BUILD_DIR)/6_dplace.odb
	CHECK_DB=$< DAMAGED_DB=$(BUILD_DIR)/damaged.odb $(OPENROAD) flow/damage_floorplan.tcl
	if CHECK_DB=$(BUILD_DIR)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/damaged_check.txt; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	grep "^MISS  orientation" $(BUILD_DIR)/damaged_check.txt
	echo "check_floorplan failed on the flipped macro, as it must"

#############################################################################
# Continuous integration: bench, site flow to placement, early sign-off, floorplan check
#############################################################################

CI_CHECKS ?= lock,design,bench,mutants
CI_JOBS ?= 8

.PHONY: ci

ci:
	scripts/ci_steps.sh \
	  "function=signoff run signoff/donghae_seq.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out build/ci/function" \
	  "site_place=$(MAKE) LEVEL=seq_site place" \
	  "site_early=signoff run signoff/seq_site.toml --early build/seq_site/6_dplace.odb --out build/ci/early_seq_site" \
	  "top_synth=$(MAKE) LEVEL=donghae_seq synth" \
	  "top_early=signoff run signoff/donghae_seq.toml --early build/donghae_seq/1_synth.v --out build/ci/early_donghae_seq" \
	  "site_floorplan=$(MAKE) LEVEL=seq_site check-floorplan" \
	  "site_floorplan_fails=$(MAKE) LEVEL=seq_site check-floorplan-fails"

#############################################################################
# Protocol models (outside CI)
#############################################################################

include protocol/model.mk
