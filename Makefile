# donghae-seq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

.PHONY: FORCE all
FORCE:

all: top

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
MACRO_MASTERS := $(if $(filter seq_site,$(LEVEL)),RM_IHPSG13_2P_512x32_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist)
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
LAYOUT_INPUTS := $(SETTINGS) flow/setup.tcl $(wildcard flow/$(LEVEL)_hooks.tcl)
ROUTE_INPUTS = $(LAYOUT_INPUTS) flow/$(LEVEL)_route.tcl
ifeq ($(LEVEL),donghae_seq)
LAYOUT_INPUTS += $(SITE_VIEWS)/seq_site.lef $(SITE_VIEWS)/seq_site_slow.lib $(SITE_VIEWS)/seq_site_slow.arrival \
  $(SITE_VIEWS)/seq_site_fast.arrival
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
$(BUILD_DIR)/5_gplace.stamp: $(BUILD_DIR)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SDC_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/5_gplace.odb: $(BUILD_DIR)/5_gplace.stamp
	$(call run_stage,5_gplace,$(OPENROAD) flow/global_place.tcl)

# Detailed placement
$(BUILD_DIR)/6_dplace.stamp: $(BUILD_DIR)/5_gplace.odb flow/detail_place.tcl $(SDC_INPUTS) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/6_dplace.odb: $(BUILD_DIR)/6_dplace.stamp
	$(call run_stage,6_dplace,$(OPENROAD) flow/detail_place.tcl)

# Stages after the clock tree time both corners: setup at the slow one, hold at the fast one.
# Each level's detailed route runs with no other flow beside it. The site leaves a few cores free.
SITE_ROUTE_THREADS ?= 12
TOP_ROUTE_THREADS ?= 14
ROUTE_THREADS := $(if $(filter donghae_seq,$(LEVEL)),$(TOP_ROUTE_THREADS),$(SITE_ROUTE_THREADS))
export ROUTE_THREADS
TWO_CORNERS := CORNERS="slow fast"

# Clock tree
$(BUILD_DIR)/7_cts.stamp: $(BUILD_DIR)/6_dplace.odb flow/clock_tree.tcl $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.stamp
	$(call run_stage,7_cts,$(TWO_CORNERS) $(OPENROAD) flow/clock_tree.tcl)

# Global route, repair and antennas
$(BUILD_DIR)/8_groute.stamp: $(BUILD_DIR)/7_cts.odb flow/global_route.tcl $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^)

$(BUILD_DIR)/8_groute.odb: $(BUILD_DIR)/8_groute.stamp
	$(call run_stage,8_groute,$(TWO_CORNERS) $(OPENROAD) flow/global_route.tcl)

# Detailed route, with a fixed thread count so that runs repeat
$(BUILD_DIR)/9_route.stamp: $(BUILD_DIR)/8_groute.odb flow/detail_route.tcl $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/9_route.odb: $(BUILD_DIR)/9_route.stamp
	$(call run_stage,9_route,$(OPENROAD) flow/detail_route.tcl)

# Timing ECO against extracted parasitics, rerouting only what it touched
$(BUILD_DIR)/9_eco.stamp: $(BUILD_DIR)/9_route.odb flow/eco.tcl $(wildcard flow/eco_*.tcl) $(wildcard flow/$(LEVEL)_eco.tcl) $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/9_eco.odb: $(BUILD_DIR)/9_eco.stamp
	$(call run_stage,9_eco,$(TWO_CORNERS) ECO_IN=9_route ECO_OUT=9_eco $(OPENROAD) flow/eco.tcl)

# Second ECO round, at both levels
# The first round times the nets that it changes on estimated wires, so the second starts from their extraction.
$(BUILD_DIR)/9_eco2.stamp: $(BUILD_DIR)/9_eco.odb flow/eco.tcl $(wildcard flow/eco_*.tcl) $(wildcard flow/$(LEVEL)_eco.tcl) $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/9_eco2.odb: $(BUILD_DIR)/9_eco2.stamp
	$(call run_stage,9_eco2,$(TWO_CORNERS) ECO_IN=9_eco ECO_OUT=9_eco2 $(OPENROAD) flow/eco.tcl)

# Third ECO round, at the site
# With diodes at its SRAM pins the site left the second round with func setup -0.151 ns and hold -0.034 ns on its
# own extraction (sign-off: -0.055 and -0.001 ns), both on flops whose output nets carry a scan link across an SRAM.
# A third round, with the cells of those nets free again and delay cells at their hold-missing pins, met sign-off's
# slack on r36's second-round database (setup +0.071 ns, hold +0.047 ns), tried outside the flow.
$(BUILD_DIR)/9_eco3.stamp: $(BUILD_DIR)/9_eco2.odb flow/eco.tcl $(wildcard flow/eco_*.tcl) $(wildcard flow/$(LEVEL)_eco.tcl) $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^,ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/9_eco3.odb: $(BUILD_DIR)/9_eco3.stamp
	$(call run_stage,9_eco3,$(TWO_CORNERS) ECO_IN=9_eco2 ECO_OUT=9_eco3 $(OPENROAD) flow/eco.tcl)

FINAL_IN := $(if $(filter seq_site,$(LEVEL)),9_eco3,9_eco2)

# Fill, final database, netlist and parasitics
$(BUILD_DIR)/10_final.stamp: $(BUILD_DIR)/$(FINAL_IN).odb flow/final.tcl $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^)

FINAL_FILES := $(addprefix $(BUILD_DIR)/10_final.,odb def v spef) $(BUILD_DIR)/10_final_slow.spef $(BUILD_DIR)/10_final_fast.spef
$(FINAL_FILES) &: $(BUILD_DIR)/10_final.stamp
	$(call run_stage,10_final,$(TWO_CORNERS) FINAL_IN=$(FINAL_IN) $(OPENROAD) flow/final.tcl)
	git describe --always --dirty > $(BUILD_DIR)/10_final.commit

# GDS
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACRO_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
GDS_INPUTS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACRO_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
ifeq ($(LEVEL),donghae_seq)
GDS_LEFS += $(SITE_VIEWS)/seq_site.lef
GDS_INPUTS += build/seq_site/10_final.gds
endif

$(BUILD_DIR)/10_final.gds: $(BUILD_DIR)/10_final.def flow/stream_gds.py $(GDS_INPUTS)
	$(call run_stage,gds,klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD_DIR)/10_final.def -rd top=$(LEVEL) \
	  -rd lef_files="$(abspath $(GDS_LEFS))" -rd gds_files="$(GDS_INPUTS)" \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map -rd out_file=$@)

# Site abstract for the top, one session for each corner
# With several corners loaded, the fast view would get the slow corner's clock to output and hide hold misses
# at the top, so each corner's Liberty is written in a run of its own.
ifeq ($(LEVEL),seq_site)
$(SITE_VIEWS)/abstract.stamp: $(BUILD_DIR)/10_final.odb $(BUILD_DIR)/10_final.spef $(BUILD_DIR)/10_final_slow.spef \
  $(BUILD_DIR)/10_final_fast.spef flow/abstract.tcl $(SDC_INPUTS) $(ROUTE_INPUTS) FORCE
	$(call content_stamp,$^)

SITE_VIEW_FILES := $(SITE_VIEWS)/seq_site.lef \
  $(foreach corner,slow typ fast,$(SITE_VIEWS)/seq_site_$(corner).lib $(SITE_VIEWS)/seq_site_$(corner).arrival)
$(SITE_VIEW_FILES) &: $(SITE_VIEWS)/abstract.stamp
	$(call run_stage,7_abstract_slow,CORNER=slow $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,7_abstract_typ,CORNER=typ $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,7_abstract_fast,CORNER=fast $(OPENROAD) flow/abstract.tcl)
else
$(SITE_VIEWS)/%:
	$(MAKE) LEVEL=seq_site abstract
build/seq_site/10_final.gds:
	$(MAKE) LEVEL=seq_site gds
endif

# Picture of the placed layout
$(BUILD_DIR)/$(LEVEL).png: $(BUILD_DIR)/6_dplace.odb flow/layout_image.tcl flow/layout_image.py
	$(call run_stage,image,$(OPENROAD) flow/layout_image.tcl)

# Picture of the final layout, Metal2 to TopMetal2, from the GDS
$(BUILD_DIR)/$(LEVEL)_final.png: $(BUILD_DIR)/10_final.gds flow/gds_image.py
	$(call run_stage,image_final,klayout -zz -rd gds_file=$< \
	  -rd layer_props=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out_file=$@ -rd image_width=1000 \
	  -r flow/gds_image.py)

.PHONY: synth floorplan scan pdn gplace place cts groute route eco final gds image image-final abstract place-top top flow-clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
gplace: $(BUILD_DIR)/5_gplace.odb
place: $(BUILD_DIR)/6_dplace.odb
cts: $(BUILD_DIR)/7_cts.odb
groute: $(BUILD_DIR)/8_groute.odb
route: $(BUILD_DIR)/9_route.odb
eco: $(BUILD_DIR)/$(FINAL_IN).odb
final: $(BUILD_DIR)/10_final.odb
gds: $(BUILD_DIR)/10_final.gds
image: $(BUILD_DIR)/$(LEVEL).png
image-final: $(BUILD_DIR)/$(LEVEL)_final.png

abstract:
	$(MAKE) LEVEL=seq_site $(SITE_VIEWS)/seq_site.lef

place-top: abstract
	$(MAKE) LEVEL=donghae_seq place

top: abstract
	$(MAKE) LEVEL=donghae_seq gds

flow-clean:
	rm -rf $(BUILD_DIR)

#############################################################################
# Floorplan and scan check on the placed database
#############################################################################

.PHONY: check-floorplan check-floorplan-fails

check-floorplan: $(BUILD_DIR)/6_dplace.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy whose first macro is flipped and whose chain 0 ends on a flop reset through an
# inverter, and name both.
check-floorplan-fails: $(BUILD_DIR)/6_dplace.odb
	CHECK_DB=$< DAMAGED_DB=$(BUILD_DIR)/damaged.odb $(OPENROAD) flow/damage_floorplan.tcl
	if CHECK_DB=$(BUILD_DIR)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/damaged_check.txt; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	grep "^MISS  orientation" $(BUILD_DIR)/damaged_check.txt
	grep "^MISS  scan chain 0 ends on .*, reset from the functional reset" $(BUILD_DIR)/damaged_check.txt
	echo "check_floorplan failed on the flipped macro and the chain end's reset, as it must"

#############################################################################
# Continuous integration: bench, site flow to placement, early sign-off, floorplan check, unit benches
#############################################################################

CI_CHECKS ?= lock,design,bench,coverage,mutants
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
	  "site_floorplan_fails=$(MAKE) LEVEL=seq_site check-floorplan-fails" \
	  "antenna_gds_fails=$(MAKE) antenna-gds-fails" \
	  "unit=$(MAKE) unit-sim"

#############################################################################
# Unit benches on the RTL: clamp enable copies, and the site at its ports
#############################################################################

UNIT_SIM_DIR ?= build/unit_sim

.PHONY: unit-sim

unit-sim:
	scripts/unit_sim.sh $(UNIT_SIM_DIR)

#############################################################################
# Full build and sign-off of both levels, with the own checks (outside CI, hours)
#############################################################################

.PHONY: signoff standby-sim

standby-sim:
	scripts/standby_sim.sh $(TOP_NETLIST) $(SITE_NETLIST) build/standby_sim

# Every step runs, and the summary counts the failed ones. The site's sign-off runs beside the top's flow.
signoff:
	MAKE="$(MAKE)" scripts/release_run.sh

#############################################################################
# Protocol models (outside CI)
#############################################################################

include protocol/model.mk

#############################################################################
# Power intent check of the top, on its final database
#############################################################################

UPF_FILE ?= upf/donghae_seq.upf
UPF_CHECK_DB ?= build/donghae_seq/10_final.odb
UPF_CHECK_DIR ?= build/upf_check

.PHONY: upf-check upf-check-fails

upf-check:
	@mkdir -p $(UPF_CHECK_DIR)
	CHECK_DB=$(UPF_CHECK_DB) UPF_FILE=$(UPF_FILE) UPF_OUT=$(UPF_CHECK_DIR)/read.upf \
	  $(OPENROAD) scripts/upf_check.tcl

# The check must fail on a copy whose clamp list has two ports of every site swapped.
upf-check-fails:
	@mkdir -p $(UPF_CHECK_DIR)
	sed 's/^set clamp_order {req_valid req_demand}/set clamp_order {req_demand req_valid}/' $(UPF_FILE) \
	  > $(UPF_CHECK_DIR)/swapped.upf
	! cmp -s $(UPF_FILE) $(UPF_CHECK_DIR)/swapped.upf
	if CHECK_DB=$(UPF_CHECK_DB) UPF_FILE=$(UPF_CHECK_DIR)/swapped.upf $(OPENROAD) scripts/upf_check.tcl \
	  > $(UPF_CHECK_DIR)/swapped.txt; then \
	  echo "upf_check passed a swapped clamp list"; exit 1; \
	fi
	grep "^FAIL  clamp u_clamp_site0/g_bit\[0\].u_and does not take u_site0/req_demand" $(UPF_CHECK_DIR)/swapped.txt
	echo "upf_check failed on the swapped clamp list, as it must"

#############################################################################
# Own checks on the final design: flat timing, clock report, idle ratio
#############################################################################

TOP_FINAL ?= build/donghae_seq/10_final
SITE_FINAL ?= build/seq_site/10_final
TOP_NETLIST ?= $(TOP_FINAL).v
SITE_NETLIST ?= $(SITE_FINAL).v
TOP_DB ?= $(TOP_FINAL).odb
SITE_DB ?= $(SITE_FINAL).odb
# Parasitics are sign-off's, one file a corner, from each level's sign-off run. The flow's own extraction read
# a hold at the data macros' A_DIN 0.9 ns worse than sign-off's (run r05).
SIGNOFF_DIR ?= build/signoff
TOP_SPEF_slow ?= $(SIGNOFF_DIR)/donghae_seq/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(SIGNOFF_DIR)/donghae_seq/parasitics/fast_1p32V_m40C.spef
SITE_SPEF_slow ?= $(SIGNOFF_DIR)/seq_site/parasitics/slow_1p08V_125C.spef
SITE_SPEF_fast ?= $(SIGNOFF_DIR)/seq_site/parasitics/fast_1p32V_m40C.spef
SITE_LIB ?= $(SITE_VIEWS)/seq_site_CORNER.lib
CHECKS_DIR ?= build/checks
FLAT_TIMING_DIR := $(CHECKS_DIR)/flat_timing
CLOCK_REPORT_DIR := $(CHECKS_DIR)/clock_report
IDLE_RATIO_DIR := $(CHECKS_DIR)/idle_ratio
STA := sta -no_init -threads 4 -exit

# One session for each mode and corner
# A name in a constraint that matches nothing is only a warning in sta, so the log is searched for it.
define flat_timing_session
	@echo "flat timing: $(1) $(2)"
	@MODE=$(1) CORNER=$(2) OUT_DIR=$(FLAT_TIMING_DIR) TOP_NETLIST=$(TOP_NETLIST) SITE_NETLIST=$(SITE_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF_$(2)) SITE_SPEF=$(SITE_SPEF_$(2)) \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/$(1).$(2).log 2>&1 || { tail -5 $(FLAT_TIMING_DIR)/$(1).$(2).log; exit 1; }
	@if grep -E "^Warning.* not found" $(FLAT_TIMING_DIR)/$(1).$(2).log; then exit 1; fi

endef

# The summary fails on a negative worst slack, after all sessions have run.
flat-timing:
	rm -rf $(FLAT_TIMING_DIR)
	mkdir -p $(FLAT_TIMING_DIR)
	$(foreach corner,slow fast,$(foreach mode,func standby shift,$(call flat_timing_session,$(mode),$(corner))))
	{ printf "%-8s %-5s %9s %9s %9s %9s %10s %10s\n" mode corner setup hold port_setup port_hold setup_tns hold_tns; \
	  cat $(foreach corner,slow fast,$(foreach mode,func standby shift,$(FLAT_TIMING_DIR)/$(mode).$(corner).row)); \
	} > $(FLAT_TIMING_DIR)/summary.txt
	cat $(FLAT_TIMING_DIR)/summary.txt
	awk 'NR > 1 && (($$3 != "none" && $$3 < 0) || ($$4 != "none" && $$4 < 0)) { bad = 1 } END { exit bad }' \
	  $(FLAT_TIMING_DIR)/summary.txt || { echo "FLAT TIMING FAIL: negative slack"; exit 1; }
	echo "FLAT TIMING PASS"

# One session for each level and corner, in the functional mode
define clock_report_session
	@echo "clock report: $(1) $(2)"
	@LEVEL=$(1) CORNER=$(2) OUT_DIR=$(CLOCK_REPORT_DIR) DB=$(3) SPEF=$(4) SDC=constraints/$(1).func.sdc BLOCK_LIBS="$(5)" \
	  $(OPENROAD) -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1).$(2).log 2>&1 \
	  || { tail -5 $(CLOCK_REPORT_DIR)/$(1).$(2).log; exit 1; }

endef

clock-report:
	rm -rf $(CLOCK_REPORT_DIR)
	mkdir -p $(CLOCK_REPORT_DIR)
	$(foreach corner,slow fast,$(call clock_report_session,seq_site,$(corner),$(SITE_DB),$(SITE_SPEF_$(corner)),))
	$(foreach corner,slow fast,$(call clock_report_session,donghae_seq,$(corner),$(TOP_DB),$(TOP_SPEF_$(corner)),$(SITE_LIB)))
	{ printf "%-12s %-5s %-8s %9s %9s %9s %9s %9s %9s\n" level corner clock registers earliest latest skew off_mean slew; \
	  cat $(foreach level,seq_site donghae_seq,$(foreach corner,slow fast,$(CLOCK_REPORT_DIR)/$(level).$(corner).row)); \
	} > $(CLOCK_REPORT_DIR)/summary.txt
	cat $(CLOCK_REPORT_DIR)/summary.txt

# Standard-cell power of the idle window against full load, at most 15%
idle-ratio:
	scripts/idle_ratio.sh $(TOP_NETLIST) $(SITE_NETLIST) $(TOP_SPEF_slow) $(SITE_SPEF_slow) $(IDLE_RATIO_DIR)

.PHONY: flat-timing clock-report idle-ratio

#############################################################################
# Antennas on the whole GDS of each level, with the metal and gates inside the partitions and SRAMs (outside CI;
# the top takes over half an hour). scripts/antenna_gds.sh says what its copy of the kit's deck counts.
#############################################################################

ANTENNA_GDS_DIR ?= $(CHECKS_DIR)/antenna_gds
ANTENNA_CASES_DIR ?= build/antenna_cases

.PHONY: antenna-gds antenna-gds-seq_site antenna-gds-donghae_seq antenna-gds-fails

antenna-gds: antenna-gds-seq_site antenna-gds-donghae_seq

# The cells under the listed gates are named from the final databases into named.txt, pass or fail.
antenna-gds-seq_site antenna-gds-donghae_seq: antenna-gds-%:
	scripts/antenna_gds.sh build/$*/10_final.gds $* $(ANTENNA_GDS_DIR)/$*; status=$$?; \
	SUMMARY=$(ANTENNA_GDS_DIR)/$*/summary.txt DB=build/$*/10_final.odb OUT=$(ANTENNA_GDS_DIR)/$*/named.txt \
	  $(if $(filter donghae_seq,$*),BLOCK_DB=build/seq_site/10_final.odb) \
	  $(OPENROAD) scripts/antenna_gds_names.tcl > $(ANTENNA_GDS_DIR)/$*/named.log 2>&1 \
	  || { tail -5 $(ANTENNA_GDS_DIR)/$*/named.log; exit 1; }; \
	cat $(ANTENNA_GDS_DIR)/$*/named.txt; exit $$status

# The check on four small layouts of its own (scripts/antenna_gds_cases.py): it must fail the two whose names
# begin with fail_, one of them a diode that only Metal3 joins, which the kit's deck passes, and pass the others.
antenna-gds-fails:
	rm -rf $(ANTENNA_CASES_DIR)
	mkdir -p $(ANTENNA_CASES_DIR)
	klayout -b -r scripts/antenna_gds_cases.py -rd out=$(ANTENNA_CASES_DIR) > $(ANTENNA_CASES_DIR)/cases.log 2>&1
	for case in pass_short fail_metal1 pass_diode_m1 fail_diode_m3; do \
	  [ -f $(ANTENNA_CASES_DIR)/$$case.gds ] || { echo "no layout for $$case"; exit 1; }; \
	  ANTENNA_THREADS=1 scripts/antenna_gds.sh $(ANTENNA_CASES_DIR)/$$case.gds $$case $(ANTENNA_CASES_DIR)/$$case \
	    > $(ANTENNA_CASES_DIR)/$$case.txt; status=$$?; \
	  tail -1 $(ANTENNA_CASES_DIR)/$$case.txt; \
	  case $$case in \
	    fail_*) [ $$status -ne 0 ] && grep -q "^fails .*Ant.b_Metal" $(ANTENNA_CASES_DIR)/$$case.txt \
	      || { echo "the check did not fail $$case"; exit 1; } ;; \
	    *) [ $$status -eq 0 ] || { echo "the check failed $$case"; exit 1; } ;; \
	  esac; \
	done
	echo "the GDS antenna check failed both bad layouts and passed both good ones, as it must"

#############################################################################
# Scan shift simulation of the final netlists (outside CI)
#############################################################################

SCAN_TOP_NETLIST ?= build/donghae_seq/10_final.v
SCAN_SITE_NETLIST ?= build/seq_site/10_final.v
SCAN_TOP_CHAINS ?= build/donghae_seq/scan_chains.txt
SCAN_SITE_CHAINS ?= build/seq_site/scan_chains.txt
SCAN_SIM_DIR ?= build/scan_shift

.PHONY: scan-sim

scan-sim:
	scripts/scan_shift.sh $(SCAN_TOP_NETLIST) $(SCAN_SITE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SITE_CHAINS) $(SCAN_SIM_DIR)

#############################################################################
# Utilisation, outline derivation and IR maps of the final layouts (outside CI)
#############################################################################

UTILISATION_DIR ?= build/utilisation

.PHONY: utilisation outline ir-maps

utilisation:
	rm -f $(UTILISATION_DIR)/seq_site.txt $(UTILISATION_DIR)/donghae_seq.txt
	DB=build/seq_site/10_final.odb OUT_DIR=$(UTILISATION_DIR) $(OPENROAD) -threads 4 scripts/utilisation.tcl
	DB=build/donghae_seq/10_final.odb OUT_DIR=$(UTILISATION_DIR) $(OPENROAD) -threads 4 scripts/utilisation.tcl

outline: utilisation
	python3 scripts/outline.py $(UTILISATION_DIR)/seq_site.txt $(UTILISATION_DIR)/donghae_seq.txt \
	  > $(UTILISATION_DIR)/outline.txt
	cat $(UTILISATION_DIR)/outline.txt

# The maps are drawn from each level's sign-off run, whatever its verdict: a run that wrote no voltages still
# fails at the map. At the top, VDD_SITE has voltages only at the four sites' supply pins, which are drawn over
# the net's wires.
ir-maps:
	python3 scripts/ir_map.py seq_site $(SIGNOFF_DIR)/seq_site/ir doc/images VDD VSS
	python3 scripts/ir_map.py donghae_seq $(SIGNOFF_DIR)/donghae_seq/ir doc/images VDD VDD_SITE VSS --sparse VDD_SITE

#############################################################################
# Hand-off views for the chip top, from the final databases of both levels (outside CI)
#############################################################################

HANDOFF_DIR ?= build/handoff
HANDOFF_TOP ?= $(TOP_FINAL)
HANDOFF_SITE ?= $(SITE_FINAL)
HANDOFF_SITE_VIEWS ?= $(SITE_VIEWS)
HANDOFF_SIGNOFF ?= $(SIGNOFF_DIR)
HANDOFF_REPORTS ?= $(HANDOFF_SIGNOFF)/seq_site/report.json $(HANDOFF_SIGNOFF)/donghae_seq/report.json
# Full-load power comes from the idle-ratio check's dump of the workload's window with all four sites running.
HANDOFF_LOAD_VCD ?= $(IDLE_RATIO_DIR)/load.vcd
# Runs and commits that made the databases, for the manifest
HANDOFF_TOP_RUN ?= r09
HANDOFF_TOP_COMMIT ?= $(shell cat $(HANDOFF_TOP).commit 2>/dev/null || echo unrecorded)
HANDOFF_SITE_RUN ?= r07
HANDOFF_SITE_COMMIT ?= $(shell cat $(HANDOFF_SITE).commit 2>/dev/null || echo unrecorded)
HANDOFF_THREADS ?= 2

.PHONY: handoff

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) TOP_FINAL=$(HANDOFF_TOP) SITE_FINAL=$(HANDOFF_SITE) SITE_VIEWS=$(HANDOFF_SITE_VIEWS) \
	  SIGNOFF_DIR=$(HANDOFF_SIGNOFF) REPORTS="$(HANDOFF_REPORTS)" LOAD_VCD=$(HANDOFF_LOAD_VCD) \
	  TOP_RUN=$(HANDOFF_TOP_RUN) TOP_COMMIT=$(HANDOFF_TOP_COMMIT) SITE_RUN=$(HANDOFF_SITE_RUN) \
	  SITE_COMMIT=$(HANDOFF_SITE_COMMIT) THREADS=$(HANDOFF_THREADS) scripts/handoff.sh
