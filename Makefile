# dcu block build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS := 8
PLACE_DENSITY := 0.50

BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
RTL_FILES ?= rtl/dcu_pkg.sv $(filter-out rtl/dcu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/dcu_func.sdc

# build/ is ignored by git and may be a link to a cache that does not exist yet.
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi; \
  mkdir -p $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(VIEWS))

.PHONY: all synth floorplan pdn scan-replace global-place scan-stitch place ci-flow ci signoff views FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns when its inputs change and never
# because a checkout touched their dates.
define stamp
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run-time copies of the SRAM views
# The address and mask pins lose the view's 0.04 ns slew limit (the SDC sets one that cells can meet), and every
# input pin gets a gate area, since the kit's LEFs carry no antenna data.
SRAM_VIEWS := $(foreach name,$(SRAMS),$(VIEWS)/$(name).lef $(VIEWS)/$(name)_TT_1p8V_25C.lib)

$(STAMPS)/views: FORCE
	$(call stamp,$(foreach name,$(SRAMS),$(KIT_SRAM_DIR)/lef/$(name).lef $(KIT_SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib),lib without 0.04 limit)

$(SRAM_VIEWS) &: $(STAMPS)/views
	for name in $(SRAMS); do \
	  sed '/max_transition *: *0\.04 *;/d' $(KIT_SRAM_DIR)/lib/$${name}_TT_1p8V_25C.lib > $(VIEWS)/$${name}_TT_1p8V_25C.lib; \
	  awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
	    $(KIT_SRAM_DIR)/lef/$${name}.lef > $(VIEWS)/$${name}.lef; \
	done

views: $(SRAM_VIEWS)

# Synthesis (ORFS)
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs VIEWS_DIR=$(CURDIR)/$(VIEWS) RTL_FILES="$(abspath $(RTL_FILES))"
ORFS_RESULTS := $(BUILD)/orfs/results/sky130hd/dcu/base
ORFS_REPORTS := $(BUILD)/orfs/reports/sky130hd/dcu/base

$(STAMPS)/synth: $(STAMPS)/views FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk $(STAMPS)/views,$(RTL_FILES))

$(RESULTS)/1_synth.v: $(STAMPS)/synth | $(SRAM_VIEWS)
	rm -rf $(BUILD)/orfs
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	python3 scripts/unit_cells.py $@ --liberty $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  > $(REPORTS)/1_synth_units.txt
	cat $(REPORTS)/1_synth_units.txt

synth: $(RESULTS)/1_synth.v

# Placement stages
# Each OpenROAD stage reads one database and writes the next, with the SDC read by flow/stage.tcl.
STAGE_COMMON := flow/stage.tcl flow/checks.tcl flow/data_paths.tcl $(FUNC_SDC) $(PLATFORM_DIR)/setRC.tcl
STAGE_ENV := RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=flow SDC_FILE=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY)

FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
SCAN_REPLACE_TCL ?= flow/scan_replace.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl

# $(1) stage, $(2) script, $(3) input, $(4) stamp of the input
define openroad_stage
$(STAMPS)/$(1): $(4) FORCE
	$$(call stamp,$(2) $(STAGE_COMMON) $(4),threads $(THREADS) density $(PLACE_DENSITY))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(3)
	@date +%s > $(LOGS)/$(1).start
	$(STAGE_ENV) STAGE_SCRIPT=$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/stage.tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
	@! grep -h "^\[ERROR\|^Error" $(LOGS)/$(1).log
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee -a $(LOGS)/run_times.txt
endef

$(eval $(call openroad_stage,2_1_floorplan,$(FLOORPLAN_TCL),$(RESULTS)/1_synth.v,$(STAMPS)/synth))
$(eval $(call openroad_stage,2_2_pdn,$(PDN_TCL),$(RESULTS)/2_1_floorplan.odb,$(STAMPS)/2_1_floorplan))
$(eval $(call openroad_stage,2_3_scan_replace,$(SCAN_REPLACE_TCL),$(RESULTS)/2_2_pdn.odb,$(STAMPS)/2_2_pdn))
$(eval $(call openroad_stage,3_1_global_place,flow/global_place.tcl,$(RESULTS)/2_3_scan_replace.odb,$(STAMPS)/2_3_scan_replace))
$(eval $(call openroad_stage,3_2_scan_stitch,$(SCAN_STITCH_TCL),$(RESULTS)/3_1_global_place.odb,$(STAMPS)/3_1_global_place))
$(eval $(call openroad_stage,3_3_place,flow/detail_place.tcl,$(RESULTS)/3_2_scan_stitch.odb,$(STAMPS)/3_2_scan_stitch))

floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
scan-replace: $(RESULTS)/2_3_scan_replace.odb
global-place: $(RESULTS)/3_1_global_place.odb
scan-stitch: $(RESULTS)/3_2_scan_stitch.odb
place: $(RESULTS)/3_3_place.odb
	cat $(REPORTS)/3_3_place_slack.rpt

# CI
# The flow stops after global placement and the scan stitch that follows it, so the chains can be checked too.
CI_DB := $(RESULTS)/3_2_scan_stitch.odb

ci-flow: $(CI_DB)

ci:
	signoff run signoff/dcu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) tlb-retry tlb-retry-bad reset-check reset-check-bad unit-tests unit-tests-bad rule-drops-bad
	$(MAKE) port-tests port-tests-bad
	$(MAKE) ci-flow
	signoff run signoff/dcu.toml --early $(CI_DB) --out build/signoff-early
	python3 scripts/check_floorplan.py $(CI_DB)
	$(MAKE) floorplan-bad

# The floorplan check on a copy of the CI database with five faults, where it must fail and name each of them
.PHONY: floorplan-bad
floorplan-bad: $(CI_DB)
	mkdir -p $(SCRIPTS_OUT)
	PLACED_DB=$(CI_DB) BAD_DB=$(SCRIPTS_OUT)/floorplan_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/floorplan_bad.tcl > $(SCRIPTS_OUT)/floorplan_bad.log 2>&1
	if python3 scripts/check_floorplan.py $(SCRIPTS_OUT)/floorplan_bad.odb --global-placement \
	  --chains $(dir $(CI_DB))scan_chains.tsv \
	  > $(SCRIPTS_OUT)/floorplan_bad.txt; then echo "floorplan check passed a bad floorplan"; exit 1; fi
	grep "FAIL: core size and utilization: die is .* not 1.6:1" $(SCRIPTS_OUT)/floorplan_bad.txt
	grep "FAIL: macro orientation and rows: .* is R0 in the north" $(SCRIPTS_OUT)/floorplan_bad.txt
	grep "FAIL: macro halos: row HALO_ROW" $(SCRIPTS_OUT)/floorplan_bad.txt
	grep "FAIL: pin sides and layers: m_axi_arvalid is on east" $(SCRIPTS_OUT)/floorplan_bad.txt
	grep "FAIL: scan chains: chain 0 has clocks" $(SCRIPTS_OUT)/floorplan_bad.txt

# Clock tree, routing, ECO and final views
# The stages after placement run like the ones above. Hold is repaired between them in sessions of one mode and one
# corner each (flow/hold.tcl), because a session with both corners loaded gives the divided and forwarded clocks the
# slow corner's latency at the fast one too.
SHIFT_SDC := constraints/dcu_shift.sdc
LATE_COMMON := $(STAGE_COMMON) flow/clock_arrivals.tcl flow/diodes.tcl flow/routing_setup.tcl $(SHIFT_SDC)
HOLD_RUNS := func_fast shift_fast func_slow shift_slow
# The ECO's sessions: both slow ones first, so that the fast ones repair hold after every electrical change, and three
# closing sessions at ss, each of which changes the block only if the route before it left a pin over the SDC's slew
# or capacitance limit or a negative slack in its check (flow/eco.tcl). A run is mode_corner, with an optional
# _suffix.
ECO_RUNS := func_slow shift_slow func_fast shift_fast func_slow_close1 shift_slow_close2 func_slow_close3
SIGNOFF_OUT := build/signoff/dcu
HANDOFF := build/handoff
SINGLE_ENV := REPORTS_DIR=$(REPORTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow

.PHONY: cts route eco final gds handoff picture power-sources congestion-picture

# $(1) stage, $(2) script, $(3) input, $(4) stamp of the input
define late_stage
$(STAMPS)/$(1): $(4) FORCE
	$$(call stamp,$(2) $(LATE_COMMON) $(4),threads $(THREADS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(3)
	@date +%s > $(LOGS)/$(1).start
	$(STAGE_ENV) STAGE_SCRIPT=$(2) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/stage.tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(1).log; exit 1; }
	@! grep -h "^\[ERROR\|^Error" $(LOGS)/$(1).log
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee -a $(LOGS)/run_times.txt
endef

# Sessions of one mode and one corner, chained through $(2) in the order of $(5), on $(6) parasitics
# $(1) stage, $(2) input, $(3) stamp of the input, $(4) script, $(5) runs, $(6) parasitics
define single_corner_stage
$(STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(4) $(if $(filter flow/eco.tcl,$(4)),flow/electrical.tcl flow/diodes.tcl flow/eco_guides.tcl flow/stage.tcl flow/routing_setup.tcl) flow/checks.tcl flow/clock_arrivals.tcl \
	  flow/extract.tcl flow/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PLATFORM_DIR)/setRC.tcl $(3),\
	  $(5) $(6) threads $(THREADS))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1) | $(2)
	@date +%s > $(LOGS)/$(1).start
	input=$(2); \
	for run in $(5); do \
	  mode=$$$${run%%_*}; corner=$$$${run#*_}; corner=$$$${corner%%_*}; output=$(RESULTS)/$(1)_$$$$run.odb; \
	  spef=$(RESULTS)/$(1)_$$$$run.spef; \
	  if [ "$(4)" = flow/eco.tcl ]; then \
	    guides=$(RESULTS)/$(1)_$$$${run}_guides.odb; \
	    $(STAGE_ENV) STAGE_NAME=$(1)_$$$$run STAGE_SCRIPT=flow/eco_guides.tcl STAGE_INPUT=$$$$input STAGE_OUTPUT=$$$$guides \
	      openroad -exit -no_init -threads $(THREADS) flow/stage.tcl > $(LOGS)/$(1)_$$$${run}_guides.log 2>&1 \
	      || { tail -n 20 $(LOGS)/$(1)_$$$${run}_guides.log; exit 1; }; \
	    ! grep -h "^\[ERROR\|^Error" $(LOGS)/$(1)_$$$${run}_guides.log || exit 1; \
	    [ $$$$input = $(2) ] || rm -f $$$$input; \
	    input=$$$$guides; \
	  fi; \
	  if [ "$(6)" = extracted ]; then \
	    CORNER=$$$$corner STAGE_INPUT=$$$$input SPEF_OUTPUT=$$$$spef FLOW_DIR=flow \
	      openroad -exit -no_init -threads $(THREADS) flow/extract.tcl > $(LOGS)/$(1)_$$$${run}_extract.log 2>&1 \
	      || { tail -n 20 $(LOGS)/$(1)_$$$${run}_extract.log; exit 1; }; \
	  fi; \
	  $(SINGLE_ENV) STAGE_NAME=$(1) RUN=$$$$run MODE=$$$$mode CORNER=$$$$corner PARASITICS=$(6) SPEF=$$$$spef \
	    STAGE_INPUT=$$$$input STAGE_OUTPUT=$$$$output \
	    openroad -exit -no_init -threads $(THREADS) $(4) > $(LOGS)/$(1)_$$$$run.log 2>&1 \
	    || { tail -n 20 $(LOGS)/$(1)_$$$$run.log; exit 1; }; \
	  ! grep -h "^\[ERROR\|^Error" $(LOGS)/$(1)_$$$$run.log || exit 1; \
	  [ $$$$input = $(2) ] || rm -f $$$$input; \
	  rm -f $$$$spef; \
	  input=$$$$output; \
	done; \
	mv $$$$input $$@
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(LOGS)/$(1).start) )) s" | tee -a $(LOGS)/run_times.txt
endef

$(eval $(call late_stage,4_1_cts,flow/cts.tcl,$(RESULTS)/3_3_place.odb,$(STAMPS)/3_3_place))
$(eval $(call single_corner_stage,4_2_cts_hold,$(RESULTS)/4_1_cts.odb,$(STAMPS)/4_1_cts,flow/hold.tcl,$(HOLD_RUNS),placement))
$(eval $(call late_stage,5_1_grt,flow/global_route.tcl,$(RESULTS)/4_2_cts_hold.odb,$(STAMPS)/4_2_cts_hold))
$(eval $(call single_corner_stage,5_2_grt_hold,$(RESULTS)/5_1_grt.odb,$(STAMPS)/5_1_grt,flow/hold.tcl,$(HOLD_RUNS),global_routing))
$(eval $(call late_stage,5_3_route,flow/detail_route.tcl,$(RESULTS)/5_2_grt_hold.odb,$(STAMPS)/5_2_grt_hold))
$(eval $(call single_corner_stage,5_4_eco,$(RESULTS)/5_3_route.odb,$(STAMPS)/5_3_route,flow/eco.tcl,$(ECO_RUNS),extracted))
$(eval $(call late_stage,5_5_fill,flow/fill.tcl,$(RESULTS)/5_4_eco.odb,$(STAMPS)/5_4_eco))
$(eval $(call late_stage,6_final,flow/final.tcl,$(RESULTS)/5_5_fill.odb,$(STAMPS)/5_5_fill))

# Global route stage check
# Detailed routing starts only on a global route that meets this check: no net has lost its routing rule in the
# global route or the hold sessions after it (GRT-0273), and the own clock report on global-route parasitics meets
# the stage's limits at ss and ff. The limits leave room for what the detailed route adds; the plan's Insertion
# budget gives them and where their margins come from.
GRT_CLOCK_LIMITS := --insertion-limit 3.30 --skew-limit 0.45 --arrival-limit 0.50
GRT_CHECK := $(REPORTS)/5_2_grt_check.txt

$(STAMPS)/5_2_grt_check: $(STAMPS)/5_2_grt_hold FORCE
	$(call stamp,scripts/rule_drops.py scripts/clock_report.py scripts/clock_report.tcl flow/parasitics.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $(STAMPS)/5_2_grt_hold,$(GRT_CLOCK_LIMITS))

$(GRT_CHECK): $(STAMPS)/5_2_grt_check | $(RESULTS)/5_2_grt_hold.odb
	python3 scripts/rule_drops.py --mark FLW-0501 $(LOGS)/5_1_grt.log \
	  $(foreach run,$(HOLD_RUNS),$(LOGS)/5_2_grt_hold_$(run).log) \
	  > $@.new || { cat $@.new; exit 1; }
	python3 scripts/clock_report.py $(RESULTS)/5_2_grt_hold.odb --parasitics global_routing $(GRT_CLOCK_LIMITS) \
	  --out $(SCRIPTS_OUT)/grt_clock_report >> $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(RESULTS)/5_3_route.odb: | $(GRT_CHECK)

.PHONY: grt-check rule-drops-bad
grt-check: $(GRT_CHECK)
	cat $(GRT_CHECK)

# The rule count on a global route log where one clock net lost its rule, where it must fail
rule-drops-bad:
	mkdir -p $(SCRIPTS_OUT)
	if python3 scripts/rule_drops.py tests/cases/rule_drops_bad.log > $(SCRIPTS_OUT)/rule_drops_bad.txt; then \
	  echo "rule count passed a route that dropped a rule"; exit 1; fi
	grep "FAIL 1 nets lost their routing rule, limit 0" $(SCRIPTS_OUT)/rule_drops_bad.txt
	if python3 scripts/rule_drops.py tests/cases/rule_drops_unrouted.log > $(SCRIPTS_OUT)/rule_drops_unrouted.txt; then \
	  echo "rule count passed a log without a completed route"; exit 1; fi
	grep "shows no completed global route" $(SCRIPTS_OUT)/rule_drops_unrouted.txt
	if python3 scripts/rule_drops.py --mark FLW-0501 tests/cases/rule_drops_bad.log \
	  > $(SCRIPTS_OUT)/rule_drops_unmarked.txt; then echo "rule count passed a log without the final route's mark"; exit 1; fi
	grep "has no line with the mark FLW-0501" $(SCRIPTS_OUT)/rule_drops_unmarked.txt
	if python3 scripts/rule_drops.py --mark FLW-0501 tests/cases/rule_drops_final.log \
	  > $(SCRIPTS_OUT)/rule_drops_final.txt; then echo "rule count passed a final route that dropped a rule"; exit 1; fi
	grep "FAIL 1 nets lost their routing rule, limit 0" $(SCRIPTS_OUT)/rule_drops_final.txt
	python3 scripts/rule_drops.py --mark FLW-0501 tests/cases/rule_drops_antenna.log

cts: $(RESULTS)/4_2_cts_hold.odb
	cat $(REPORTS)/4_1_cts_latency.rpt $(REPORTS)/4_1_cts_slack_slow.rpt
route: $(RESULTS)/5_3_route.odb
	cat $(REPORTS)/5_1_grt_slack_slow.rpt $(GRT_CHECK) $(REPORTS)/5_3_route_summary.rpt
eco: $(RESULTS)/5_4_eco.odb
	cat $(REPORTS)/5_4_eco_*_summary.rpt
final: $(RESULTS)/6_final.gds

# GDS
# A copy of the platform's KLayout technology names every LEF by its absolute path, since the stock one finds them
# from the DEF's folder and loses the vias elsewhere. It also maps the metal fill of met1 to met5 to the kit's fill
# layers, where the stock file would stream it onto the wrong ones. Placement blockages and regions stay out of the
# stream, since they would land on layers that the kit does not define.
KLAYOUT_TECH := $(VIEWS)/dcu.lyt
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach name,$(SRAMS),$(abspath $(VIEWS)/$(name).lef))
FILL_LAYER_MAP := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
GDS_FILES := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAMS),$(KIT_SRAM_DIR)/gds/$(name).gds)

$(STAMPS)/klayout_tech: $(STAMPS)/views FORCE
	$(call stamp,$(PLATFORM_DIR)/sky130hd.lyt $(STAMPS)/views,$(KLAYOUT_LEFS) $(FILL_LAYER_MAP) no blockages or regions)

$(KLAYOUT_TECH): $(STAMPS)/klayout_tech | $(SRAM_VIEWS)
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(KLAYOUT_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  -e "s#layer_map('areaid.analog#layer_map($(FILL_LAYER_MAP)'areaid.analog#" \
	  -e 's#<produce-placement-blockages>true#<produce-placement-blockages>false#' \
	  -e 's#<produce-regions>true#<produce-regions>false#' $(PLATFORM_DIR)/sky130hd.lyt > $@

$(STAMPS)/6_final_gds: $(STAMPS)/6_final $(STAMPS)/klayout_tech FORCE
	$(call stamp,flow/stream_gds.py $(STAMPS)/6_final $(STAMPS)/klayout_tech $(GDS_FILES),$(GDS_FILES))

$(RESULTS)/6_final.gds: $(STAMPS)/6_final_gds | $(RESULTS)/6_final.odb $(KLAYOUT_TECH)
	klayout -zz -r flow/stream_gds.py -rd tech_file=$(abspath $(KLAYOUT_TECH)) -rd def_file=$(RESULTS)/6_final.def \
	  -rd top=dcu -rd gds_files="$(GDS_FILES)" -rd out_file=$@.new > $(LOGS)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/6_final_gds.log; exit 1; }
	mv $@.new $@

gds: $(RESULTS)/6_final.gds

# Congestion picture
# doc/images/dcu_congestion.png is made by this target from the global route and committed with the run records.
CONGESTION_DB ?= $(RESULTS)/5_2_grt_hold.odb

congestion-picture: $(CONGESTION_DB)
	mkdir -p doc/images $(REPORTS)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_CSV=$(REPORTS)/congestion.csv MACRO_BOXES=$(REPORTS)/macro_boxes.csv \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui -threads $(THREADS) flow/congestion.tcl \
	  > $(LOGS)/congestion.log 2>&1 || { tail -n 20 $(LOGS)/congestion.log; exit 1; }
	python3 flow/congestion_picture.py $(REPORTS)/congestion.csv $(REPORTS)/macro_boxes.csv doc/images/dcu_congestion.png

# Supply feed points for signoff/dcu.toml
power-sources: $(RESULTS)/6_final.odb
	POWER_DB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/power_sources.tcl | grep '^sources'

# Layout picture
# doc/images/dcu_layout.png is made by this target from the final DEF and committed for the README.
picture: $(RESULTS)/6_final.odb $(KLAYOUT_TECH)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd tech_file=$(abspath $(KLAYOUT_TECH)) \
	  -rd def_file=$(RESULTS)/6_final.def -rd out_file=doc/images/dcu_layout.png -rd width=800 -rd height=500

# Hand-off views
# Each corner's Liberty and SPEF come from a session with that corner alone. The shift sessions only report timing.
HANDOFF_RUNS := func_slow func_typical func_fast shift_slow shift_fast
HANDOFF_VIEWS := $(HANDOFF)/dcu.gds $(HANDOFF)/dcu.v $(HANDOFF)/dcu.lef $(HANDOFF)/dcu_func.sdc $(HANDOFF)/dcu_shift.sdc \
  $(foreach corner,slow typical fast,$(HANDOFF)/dcu_$(corner).lib $(HANDOFF)/dcu_$(corner).spef)

$(STAMPS)/handoff: $(STAMPS)/6_final FORCE
	$(call stamp,flow/handoff.tcl flow/checks.tcl flow/clock_arrivals.tcl flow/parasitics.tcl $(FUNC_SDC) $(SHIFT_SDC) \
	  $(STAMPS)/6_final,$(HANDOFF_RUNS))

$(HANDOFF_VIEWS) &: $(STAMPS)/handoff $(STAMPS)/6_final_gds | $(RESULTS)/6_final.gds
	mkdir -p $(HANDOFF)
	for run in $(HANDOFF_RUNS); do \
	  $(SINGLE_ENV) HANDOFF_DIR=$(HANDOFF) FINAL_ODB=$(RESULTS)/6_final.odb MODE=$${run%_*} CORNER=$${run#*_} \
	    openroad -exit -no_init -threads $(THREADS) flow/handoff.tcl > $(LOGS)/6_handoff_$$run.log 2>&1 \
	    || { tail -n 20 $(LOGS)/6_handoff_$$run.log; exit 1; }; \
	  ! grep -h "^\[ERROR\|^Error" $(LOGS)/6_handoff_$$run.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/dcu.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/dcu.v
	cp $(FUNC_SDC) $(HANDOFF)/dcu_func.sdc
	cp $(SHIFT_SDC) $(HANDOFF)/dcu_shift.sdc
	head -n 20 $(REPORTS)/6_final_*_slack.rpt $(REPORTS)/6_final_*_hold.rpt

handoff: $(HANDOFF_VIEWS)

# Sign-off
# From a clean checkout this builds every stage to GDS and the hand-off views, then runs the sign-off command, which
# writes its figures to runs/signoff.csv, and the project's own checks on the final database. Every check runs even
# when one before it fails, and the target fails if any of them did.
signoff: handoff
	status=0; \
	signoff run signoff/dcu.toml --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k own-checks CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

# Own sign-off scripts
# These cover what signoff does not measure: clock tree figures with the pixel pins' hold, scan shift, reset to known
# outputs, utilization and the fanout of the clock gates' enable counter. INSERTION_LIMIT lowers the clock report's
# insertion limit for an earlier stage, such as CLOCK_DB=$(RESULTS)/4_1_cts.odb, which is read with placement
# parasitics when CLOCK_SPEF_DIR is empty.
# Each exits non-zero on a miss. A *-bad target runs its script on a bad input from tests/cases/ and passes only when
# the script fails there with the expected message.
SCRIPTS_OUT := build/scripts
CLOCK_DB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?=
CLOCK_OUT ?= $(SCRIPTS_OUT)/clock_report
INSERTION_LIMIT ?=
SCAN_DB ?= $(RESULTS)/6_final.odb
UTILIZATION_DB ?= $(CI_DB)
GATE_ENABLE_DB ?= $(RESULTS)/6_final.odb

.PHONY: own-checks clock-report scan-shift reset-check utilization gate-enable-paths
.PHONY: own-checks-bad clock-report-bad scan-shift-bad reset-check-bad utilization-bad gate-enable-paths-bad

own-checks: clock-report scan-shift reset-check utilization gate-enable-paths

clock-report:
	python3 scripts/clock_report.py $(CLOCK_DB) $(if $(CLOCK_SPEF_DIR),--spef-dir $(CLOCK_SPEF_DIR)) \
	  $(if $(INSERTION_LIMIT),--insertion-limit $(INSERTION_LIMIT)) --out $(CLOCK_OUT)

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_DB) --chains $(dir $(SCAN_DB))scan_chains.tsv --out $(SCRIPTS_OUT)/scan_shift

reset-check:
	python3 scripts/reset_check.py --out $(SCRIPTS_OUT)/reset_check

utilization:
	python3 scripts/utilization.py $(UTILIZATION_DB)

gate-enable-paths:
	mkdir -p $(SCRIPTS_OUT)
	python3 scripts/gate_enable_paths.py $(GATE_ENABLE_DB) | tee $(SCRIPTS_OUT)/gate_enable_paths.txt

own-checks-bad: clock-report-bad scan-shift-bad reset-check-bad utilization-bad gate-enable-paths-bad

clock-report-bad:
	mkdir -p $(SCRIPTS_OUT)
	GOOD_DB=$(CLOCK_DB) BAD_DB=$(SCRIPTS_OUT)/clock_tree_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/clock_tree_bad.tcl > $(SCRIPTS_OUT)/clock_tree_bad.log 2>&1
	if python3 scripts/clock_report.py $(SCRIPTS_OUT)/clock_tree_bad.odb --out $(SCRIPTS_OUT)/clock_report_bad \
	  > $(SCRIPTS_OUT)/clock_report_bad.txt; then echo "clock report passed a bad tree"; exit 1; fi
	grep "clk_quad: insertion" $(SCRIPTS_OUT)/clock_report_bad.txt
	grep "func_ff_n40C_1v95: pixel pins: hold slack -" $(SCRIPTS_OUT)/clock_report_bad.txt

scan-shift-bad:
	mkdir -p $(SCRIPTS_OUT)
	GOOD_DB=$(SCAN_DB) BAD_DB=$(SCRIPTS_OUT)/scan_chain_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/scan_chain_bad.tcl > $(SCRIPTS_OUT)/scan_chain_bad.log 2>&1
	if python3 scripts/scan_shift.py $(SCRIPTS_OUT)/scan_chain_bad.odb --chains $(dir $(SCAN_DB))scan_chains.tsv \
	  --out $(SCRIPTS_OUT)/scan_shift_bad > $(SCRIPTS_OUT)/scan_shift_bad.txt; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	grep "SCAN CHAIN 5 .* mismatches [1-9]" $(SCRIPTS_OUT)/scan_shift_bad.txt
	GOOD_DB=$(SCAN_DB) BAD_DB=$(SCRIPTS_OUT)/forward_mux_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/forward_mux_bad.tcl > $(SCRIPTS_OUT)/forward_mux_bad.log 2>&1
	if python3 scripts/scan_shift.py $(SCRIPTS_OUT)/forward_mux_bad.odb --chains $(dir $(SCAN_DB))scan_chains.tsv \
	  --out $(SCRIPTS_OUT)/scan_shift_forward_bad > $(SCRIPTS_OUT)/scan_shift_forward_bad.txt; then \
	  echo "scan shift passed a clk_pair_out that is not the scan clock"; exit 1; fi
	grep "SCAN CLOCK OUT shift .* mismatches [1-9]" $(SCRIPTS_OUT)/scan_shift_forward_bad.txt
	grep "SCAN CLOCK OUT capture .* mismatches [1-9]" $(SCRIPTS_OUT)/scan_shift_forward_bad.txt

reset-check-bad:
	mkdir -p $(SCRIPTS_OUT)
	if python3 scripts/reset_check.py --patch tests/cases/reset_unknown.patch --out $(SCRIPTS_OUT)/reset_check_bad \
	  > $(SCRIPTS_OUT)/reset_check_bad.txt; then echo "reset check passed a register without reset"; exit 1; fi
	grep "fault_bus .* unknown" $(SCRIPTS_OUT)/reset_check_bad.txt

utilization-bad:
	mkdir -p $(SCRIPTS_OUT)
	GOOD_DB=$(UTILIZATION_DB) BAD_DB=$(SCRIPTS_OUT)/utilization_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/utilization_bad.tcl > $(SCRIPTS_OUT)/utilization_bad.log 2>&1
	if python3 scripts/utilization.py $(SCRIPTS_OUT)/utilization_bad.odb > $(SCRIPTS_OUT)/utilization_bad.txt; then \
	  echo "utilization passed an overfull core"; exit 1; fi
	grep "lies outside" $(SCRIPTS_OUT)/utilization_bad.txt

gate-enable-paths-bad:
	mkdir -p $(SCRIPTS_OUT)
	GOOD_DB=$(GATE_ENABLE_DB) BAD_DB=$(SCRIPTS_OUT)/gate_enable_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/gate_enable_bad.tcl > $(SCRIPTS_OUT)/gate_enable_bad.log 2>&1
	if python3 scripts/gate_enable_paths.py $(SCRIPTS_OUT)/gate_enable_bad.odb \
	  > $(SCRIPTS_OUT)/gate_enable_paths_bad.txt; then \
	  echo "gate enable paths passed a pixel flop fed from the enable counter"; exit 1; fi
	grep "gate_count.* pin u_pixel_out/.*/D .*DATA PATH" $(SCRIPTS_OUT)/gate_enable_paths_bad.txt

# Directed tests
# The bench cannot make a cache read meet a write of the same word at one edge, so the translation cache's retry
# has a directed simulation of its own. tlb-retry-bad runs it on a copy without the retry, where it must fail.
.PHONY: tlb-retry tlb-retry-bad

tlb-retry:
	python3 scripts/tlb_retry.py --out build/tests/tlb_retry

tlb-retry-bad:
	mkdir -p build/tests
	if python3 scripts/tlb_retry.py --patch tests/cases/tlb_no_retry.patch --out build/tests/tlb_retry_bad \
	  > build/tests/tlb_retry_bad.txt; then echo "tlb retry passed a cache without the retry"; exit 1; fi
	grep "expected retry 1" build/tests/tlb_retry_bad.txt

# Unit tests
# The ports cannot show these units' faults, so each has a directed simulation: every internal reset falls with its
# pin and is released at its edge, both SRAM wrappers write only at a rising edge with the enable high, and the
# translation cache drops its result flags as its reset falls. A *-bad target runs its test on a copy of the RTL with
# one of these broken, where it must fail with the message grepped.
.PHONY: unit-tests unit-tests-bad clock-resets clock-resets-bad sram-ports sram-ports-bad tlb-reset tlb-reset-bad

unit-tests: clock-resets sram-ports tlb-reset
	python3 scripts/unit_tests.py test_mode_clocks

unit-tests-bad: clock-resets-bad sram-ports-bad tlb-reset-bad
	mkdir -p build/tests
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/gate_enable_in_reset.patch \
	  --out build/tests/gate_enable_in_reset > build/tests/gate_enable_in_reset.txt; then \
	  echo "clock resets passed a clk_quad gate enabled in reset"; exit 1; fi
	grep "clk_quad rose while rst_video_n is low" build/tests/gate_enable_in_reset.txt
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/pair_phase_reset.patch \
	  --out build/tests/pair_phase_reset > build/tests/pair_phase_reset.txt; then \
	  echo "clock resets passed pair_phase out of its phase"; exit 1; fi
	grep "pair_phase 0 after clk_fetch edge 5" build/tests/pair_phase_reset.txt
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/forward_enable_late.patch \
	  --out build/tests/forward_enable_late > build/tests/forward_enable_late.txt; then \
	  echo "clock resets passed a forwarded clock one clk_fetch edge late"; exit 1; fi
	grep "clk_pair_out rose without a clk_pair edge" build/tests/forward_enable_late.txt
	grep "[1-9][0-9]* failed assertions" build/tests/forward_enable_late.txt
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/forward_toggle.patch \
	  --out build/tests/forward_toggle > build/tests/forward_toggle.txt; then \
	  echo "clock resets passed a forwarded clock that stays upset"; exit 1; fi
	grep "clk_pair_out 1 at a clk_fetch edge where clk_pair did not rise" build/tests/forward_toggle.txt
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/forward_mux_select_low.patch \
	  --out build/tests/forward_mux_select_low > build/tests/forward_mux_select_low.txt; then \
	  echo "clock resets passed a forwarded clock without its test mux"; exit 1; fi
	grep "clk_pair_out 0 in the high half in test mode" build/tests/forward_mux_select_low.txt
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/ring_mux_select_low.patch \
	  --out build/tests/ring_mux_select_low > build/tests/ring_mux_select_low.txt; then \
	  echo "clock resets passed a ring clock without its test mux"; exit 1; fi
	grep "clk_ring_g 1 with clk_ring 1, clk_fetch 0 and test_mode 1" build/tests/ring_mux_select_low.txt
	if python3 scripts/unit_tests.py test_mode_clocks --patch tests/cases/forward_mux_select_low.patch \
	  --out build/tests/test_mode_clocks_bad > build/tests/test_mode_clocks_bad.txt; then \
	  echo "test mode clocks passed a forwarded clock without its test mux"; exit 1; fi
	grep "TEST MODE CLOCKS capture: .* mismatches [1-9]" build/tests/test_mode_clocks_bad.txt
	grep "TEST MODE CLOCKS shift: .* mismatches [1-9]" build/tests/test_mode_clocks_bad.txt

clock-resets:
	python3 scripts/unit_tests.py clock_resets

sram-ports:
	python3 scripts/unit_tests.py sram_ports

tlb-reset:
	python3 scripts/unit_tests.py tlb_reset

clock-resets-bad:
	mkdir -p build/tests
	if python3 scripts/unit_tests.py clock_resets --patch tests/cases/quad_sync_no_reset.patch \
	  --out build/tests/clock_resets_bad > build/tests/clock_resets_bad.txt; then \
	  echo "clock resets passed a quad reset synchronizer without its reset"; exit 1; fi
	grep "rst_quad_n 1 0.5 ns after rst_video_n fell" build/tests/clock_resets_bad.txt

sram-ports-bad:
	mkdir -p build/tests
	if python3 scripts/unit_tests.py sram_ports --patch tests/cases/sram_write_falling.patch \
	  --out build/tests/sram_write_falling > build/tests/sram_write_falling.txt; then \
	  echo "sram ports passed a write port on the falling edge"; exit 1; fi
	grep "256x32 word 0 .* after the writes" build/tests/sram_write_falling.txt
	if python3 scripts/unit_tests.py sram_ports --patch tests/cases/sram_write_always.patch \
	  --out build/tests/sram_write_always > build/tests/sram_write_always.txt; then \
	  echo "sram ports passed a write port selected in every cycle"; exit 1; fi
	grep "512x32 word 0 .* after idle cycles" build/tests/sram_write_always.txt

tlb-reset-bad:
	mkdir -p build/tests
	if python3 scripts/unit_tests.py tlb_reset --patch tests/cases/tlb_done_no_reset.patch \
	  --out build/tests/tlb_reset_bad > build/tests/tlb_reset_bad.txt; then \
	  echo "tlb reset passed a cache whose read_done has no reset"; exit 1; fi
	grep "done 1 .* into a reset" build/tests/tlb_reset_bad.txt

# Hand-off documents and checks
# Each generator reads the final database and sign-off's reports of one run, and names that run in its output. RUN
# names it (for example RUN=r12), and the folders can point at another run's build while the documents are developed.
# Every OpenROAD session runs on one thread, at most two at a time.
RUN ?=
FINAL_DB ?= $(RESULTS)/6_final.odb
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_SPEF_DIR ?= $(HANDOFF_DIR)

.PHONY: crossing-report macro-power handoff-check worst-paths crossing-report-bad macro-power-bad handoff-check-bad \
  worst-paths-bad run-name

run-name:
	@test -n "$(RUN)" || { echo "name the run whose database is read, for example make $(MAKECMDGOALS) RUN=r12"; exit 1; }

crossing-report: run-name
	python3 scripts/crossing_report.py $(FINAL_DB) --signoff-dir $(SIGNOFF_DIR) --spef-dir $(SPEF_DIR) --run $(RUN) \
	  --doc doc/crossings.rst --out $(SCRIPTS_OUT)/crossing_report

macro-power: run-name
	python3 scripts/macro_power.py $(FINAL_DB) --signoff-dir $(SIGNOFF_DIR) --run $(RUN) --doc doc/macro_power.rst

handoff-check: run-name
	python3 scripts/handoff_check.py $(FINAL_DB) --handoff-dir $(HANDOFF_DIR) --spef-dir $(HANDOFF_SPEF_DIR) \
	  --signoff-dir $(SIGNOFF_DIR) --run $(RUN) --out $(SCRIPTS_OUT)/handoff_check

# Short excerpts of the worst setup and hold paths of sign-off's reports, committed as runs/<run>_worst_paths.txt
worst-paths: run-name
	python3 scripts/worst_paths.py $(FINAL_DB) --signoff-dir $(SIGNOFF_DIR) --run $(RUN) --out runs/$(RUN)_worst_paths.txt

crossing-report-bad: run-name
	mkdir -p $(SCRIPTS_OUT)
	GOOD_DB=$(FINAL_DB) BAD_DB=$(SCRIPTS_OUT)/crossing_bad.odb \
	  openroad -exit -no_init -threads 1 tests/cases/crossing_bad.tcl > $(SCRIPTS_OUT)/crossing_bad.log 2>&1
	if python3 scripts/crossing_report.py $(SCRIPTS_OUT)/crossing_bad.odb --signoff-dir $(SIGNOFF_DIR) \
	  --spef-dir $(SPEF_DIR) --run $(RUN) --doc $(SCRIPTS_OUT)/crossings_bad.rst \
	  --out $(SCRIPTS_OUT)/crossing_report_bad > $(SCRIPTS_OUT)/crossing_report_bad.txt; then \
	  echo "crossing report passed a toggle without its synchronizer"; exit 1; fi
	grep "entry .* (synchroniser): .* ends without a synchronizer, the first u_ring/u_video/commit_seen" \
	  $(SCRIPTS_OUT)/crossing_report_bad.txt

macro-power-bad: run-name
	mkdir -p $(SCRIPTS_OUT)
	python3 tests/cases/macro_power_bad.py $(SIGNOFF_DIR) $(SCRIPTS_OUT)/macro_power_bad
	if python3 scripts/macro_power.py $(FINAL_DB) --signoff-dir $(SCRIPTS_OUT)/macro_power_bad --run $(RUN) \
	  --doc $(SCRIPTS_OUT)/macro_power_bad.rst > $(SCRIPTS_OUT)/macro_power_bad.txt; then \
	  echo "macro power passed an IR drop run short of a macro's power"; exit 1; fi
	grep "the VDD IR drop run used .* below the" $(SCRIPTS_OUT)/macro_power_bad.txt

worst-paths-bad: run-name
	rm -rf $(SCRIPTS_OUT)/worst_paths_bad && mkdir -p $(SCRIPTS_OUT)/worst_paths_bad
	rsync -a --include='*/' --include=setup.rpt --include=hold.rpt --include=report.json --exclude='*' \
	  $(SIGNOFF_DIR)/ $(SCRIPTS_OUT)/worst_paths_bad/
	sed -i '0,/slack (MET)/{/slack (MET)/d}' $(SCRIPTS_OUT)/worst_paths_bad/timing/func/ss_100C_1v60/setup.rpt
	if python3 scripts/worst_paths.py $(FINAL_DB) --signoff-dir $(SCRIPTS_OUT)/worst_paths_bad --run $(RUN) \
	  --out $(SCRIPTS_OUT)/worst_paths_bad.txt > $(SCRIPTS_OUT)/worst_paths_bad.log; then \
	  echo "worst paths passed a path without its slack line"; exit 1; fi
	grep "func/ss_100C_1v60/setup.rpt: the path from line .* has 0 slack lines" $(SCRIPTS_OUT)/worst_paths_bad.log

handoff-check-bad: run-name
	mkdir -p $(SCRIPTS_OUT)
	python3 tests/cases/handoff_views_bad.py $(HANDOFF_DIR) $(SCRIPTS_OUT)/handoff_views_bad
	if python3 scripts/handoff_check.py $(FINAL_DB) --handoff-dir $(SCRIPTS_OUT)/handoff_views_bad \
	  --signoff-dir $(SIGNOFF_DIR) --run $(RUN) --out $(SCRIPTS_OUT)/handoff_check_bad \
	  > $(SCRIPTS_OUT)/handoff_check_bad.txt; then echo "handoff check passed swapped views"; exit 1; fi
	grep "slow: m_axi_.* setup_rising of clk_fetch (worst): model" $(SCRIPTS_OUT)/handoff_check_bad.txt
	grep "LEF pin clk_ring has other shapes" $(SCRIPTS_OUT)/handoff_check_bad.txt

# Port tests
# walk_lower is the walk of walk_top one page lower, which must pass with or without the repair. port-tests-bad runs
# each test on a copy of the RTL with its fault put back, where it must fail with the message grepped. slow_reply
# passes with either back-pressure fault alone (with late entries dropped two a cycle its queue no longer fills), so
# its copy has both.
.PHONY: port-tests port-tests-bad

port-tests:
	python3 scripts/port_tests.py --out build/tests/port

port-tests-bad:
	mkdir -p build/tests
	if python3 scripts/port_tests.py walk_top --patch tests/cases/walk_position_20_bits.patch \
	  --out build/tests/port_walk_bad > build/tests/port_walk_bad.txt; then \
	  echo "port tests passed a walk position of 20 bits"; exit 1; fi
	grep "walker reads of the L1 entry at PT_BASE + 0" build/tests/port_walk_bad.txt
	if python3 scripts/port_tests.py commit_reset --patch tests/cases/commit_reset_async.patch \
	  --out build/tests/port_commit_bad > build/tests/port_commit_bad.txt; then \
	  echo "port tests passed a register file cleared as the ring reset falls"; exit 1; fi
	grep -E "toggle (0 to 1|1 to 0), hold reset values" build/tests/port_commit_bad.txt
	if python3 scripts/port_tests.py queue_stall --patch tests/cases/full_queue_blanks_line.patch \
	  --out build/tests/port_queue_bad > build/tests/port_queue_bad.txt; then \
	  echo "port tests passed a full queue that blanks a translated line"; exit 1; fi
	grep "queue_stall: TRANSLATION_FAULTS_[01] reads [1-9][0-9]* with every page valid" build/tests/port_queue_bad.txt
	if python3 scripts/port_tests.py late_discard --patch tests/cases/late_discard_one_a_cycle.patch \
	  --out build/tests/port_discard_bad > build/tests/port_discard_bad.txt; then \
	  echo "port tests passed late entries dropped one a cycle"; exit 1; fi
	grep "late_discard: UNDERRUNS_1 reads 2, expected 1" build/tests/port_discard_bad.txt
	if python3 scripts/port_tests.py commit_reset --patch tests/cases/auto_commit_reset_0.patch \
	  --out build/tests/port_auto_commit_bad > build/tests/port_auto_commit_bad.txt; then \
	  echo "port tests passed a register file without the automatic commit after a video reset"; exit 1; fi
	grep "no automatic commit after a video reset" build/tests/port_auto_commit_bad.txt
	if python3 scripts/port_tests.py slow_reply --patch tests/cases/queue_and_discard_faults.patch \
	  --out build/tests/port_slow_bad > build/tests/port_slow_bad.txt; then \
	  echo "port tests passed a full queue that blanks a line with late entries dropped one a cycle"; exit 1; fi
	grep "slow_reply: TRANSLATION_FAULTS_[01] reads [1-9][0-9]* with every page valid" build/tests/port_slow_bad.txt
