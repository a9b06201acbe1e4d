# Yasso-MRC build

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/yasso_mrc/base
# The signed-off database: the flow's own, whose post-route repair is the
# last step that changes a wire or a cell (flow/route_repair.tcl)
SIGNED_RESULTS ?= $(RESULTS)
STAMPS := $(WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place flow-place-gp cts grt route final gds cells picture clock-picture clean-flow FORCE
.PHONY: check-floorplan check-floorplan-bad check-clock check-clock-bad check-trunk check-trunk-bad
all: gds

# SRAM views
# The kit's Liberty gives A_DOUT's 64 fF load limit in farads under a
# picofarad unit, which reads as zero and stops repair (RSZ-0169). The flow
# reads run-time copies with the limit in the library's unit.
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_COPIES := $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m55C,$(WORK)/sram/$(SRAM)_$(corner).lib)
$(WORK)/sram/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.new
	grep -q 'max_capacitance : 0.064' $@.new
	mv $@.new $@

# Cell Liberty with the antenna diode out of the fanout count
# The kit gives the diode's pin the library's default fanout load of 1, so
# each diode counts against the fanout limit of 8 and repair_design would
# buffer a net for its diodes alone; sign-off leaves diodes out of the count.
# The flow reads run-time copies whose diode pin has a fanout load of 0
# (flow/config.mk); nothing else in them changes.
CELL_COPIES := $(foreach corner,typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C,$(WORK)/lib/sg13g2_stdcell_$(corner).lib)
$(WORK)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	awk '/^ *cell *\( *sg13g2_antennanp *\)/ { diode = 1 } \
		diode && /^ *pin *\( *A *\)/ { print; print "      fanout_load : 0;"; diode = 0; next } { print }' $< > $@.new
	test $$(grep -c 'fanout_load : 0;' $@.new) -eq 1
	test $$(($$(wc -l < $@.new) - $$(wc -l < $<))) -eq 1
	mv $@.new $@
FLOW_LIBS := $(SRAM_COPIES) $(CELL_COPIES)

# Stage inputs
# A stage reruns when the content of its inputs changes, never for a date
# alone, so the flow's own date checks are bypassed with its do- targets.
# The settings are arranged by stage, so a stage reads them only up to the
# heading of the next one.
SYNTH_INPUTS := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv))) $(or $(SDC_FILE),constraints/yasso_mrc.sdc)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
	flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_INPUTS := flow/pre_place.tcl flow/capture.tcl flow/input_registers.tcl flow/scan_stitch.tcl \
	flow/resize_start.tcl flow/resize_end.tcl flow/place_check.tcl
CTS_INPUTS := flow/clock_tree.tcl flow/leaf_trees.tcl flow/post_cts.tcl $(or $(SDC_FILE),constraints/yasso_mrc.sdc)
GRT_INPUTS := flow/fastroute.tcl flow/route_rules.tcl flow/macro_diodes.tcl
TRUNK_INPUTS := flow/trunk_width.tcl flow/patch_route.tcl flow/wires.tcl
REPAIR_INPUTS := flow/route_repair.tcl flow/route_repair_round.tcl flow/antenna_diodes.txt flow/patch_route.tcl flow/wires.tcl \
	flow/corner_spefs.tcl flow/extract.tcl flow/set_rc.tcl flow/fastroute.tcl $(or $(SDC_FILE),constraints/yasso_mrc.sdc)
TRIM_INPUTS := $(REPAIR_INPUTS) flow/macro_trim.tcl

define content_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@(sed -n '1,/^# $(3)/p' flow/config.mk; cat $(2) /dev/null) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),Floorplan))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),Placement))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),Clock tree))
$(eval $(call content_stamp,cts,$(CTS_INPUTS),Global route))
$(eval $(call content_stamp,grt,$(GRT_INPUTS),Detailed route))
$(eval $(call content_stamp,route,,Finishing))
$(eval $(call content_stamp,trim,$(TRIM_INPUTS),Finishing))
$(eval $(call content_stamp,trunk,$(TRUNK_INPUTS),Finishing))
$(eval $(call content_stamp,repair,$(REPAIR_INPUTS),End))
$(eval $(call content_stamp,final,flow/final_names.tcl,End))

# Stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum | $(FLOW_LIBS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

flow-place-gp: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_place.odb
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum $(RESULTS)/4_cts.odb | $(FLOW_LIBS)
	$(ORFS) do-5_1_grt

# Detailed route, the macro pair trim, the clock trunk width, the post-route
# repair and filler cells
# The macro pair trim sets the macro clock lead on the router's extraction
# (flow/macro_trim.tcl). The router tapers the clock rule to the default
# width at every pin that it reaches, and flow/trunk_width.tcl widens those
# pieces, routing the nets beside them again with flow/patch_route.tcl while
# the clock nets are held. The post-route repair then sees the final wires
# (flow/route_repair.tcl): rounds of extraction and repair that route again
# only the nets that they change, with every other net held.
# scripts/check_untouched.tcl compares the databases before and after the
# trim and the repair, and fails the step if a net that it did not touch has
# another wire. Each step keeps its database (5_2_route_drt.odb,
# 5_2_route_trim.odb, 5_2_route_trunk.odb, 5_2_route.odb), so that a change
# to a later step starts from its input. The stamps of those steps come after the router's
# database, so make reads them once the route has finished.
LOGS := $(WORK)/logs/ihp-sg13g2/yasso_mrc/base
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_2_route_drt.odb: $(STAMPS)/route.sum $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# The trim runs as a repair round of its own, ahead of the trunk widening,
# because it routes clock nets above the leaves again
$(RESULTS)/5_2_route_trim.odb: $(RESULTS)/5_2_route_drt.odb $(STAMPS)/trim.sum
	rm -rf $@ $@.trimmed $@.trimmed.neighbours $@.neighbours $(RESULTS)/5_2_route_trim
	$(ORFS) REPAIR_IN=$(abspath $<) REPAIR_RESULT=$(abspath $@).trimmed REPAIR_WORK=$(abspath $(RESULTS))/5_2_route_trim \
		REPAIR_TRIM=1 ROUTE_REPAIR_ROUNDS=1 RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_trim run
	test -s $@.trimmed
	grep "^route_repair" $(LOGS)/5_2_route_trim.log
	UNTOUCHED_BEFORE=$< UNTOUCHED_AFTER=$@.trimmed UNTOUCHED_NEIGHBOURS=$@.trimmed.neighbours \
		openroad -exit -no_init scripts/check_untouched.tcl \
		> $(LOGS)/5_2_route_trim_untouched.log; status=$$?; grep -E '^(PASS|FAIL|note)' $(LOGS)/5_2_route_trim_untouched.log; exit $$status
	mv $@.trimmed.neighbours $@.neighbours
	mv $@.trimmed $@

$(RESULTS)/5_2_route_trunk.odb: $(RESULTS)/5_2_route_trim.odb $(STAMPS)/trunk.sum
	rm -f $@
	TRUNK_IN=$< TRUNK_OUT=$@ \
		openroad -exit -no_init -threads $(NUM_CORES) flow/trunk_width.tcl > $(WORK)/logs/trunk_width.log
	grep "^trunk_width" $(WORK)/logs/trunk_width.log
	test -s $@

# The flow's run target pipes the log through tee, so the step is judged by
# its database, which the script writes last, and by the untouched-net check
$(RESULTS)/5_2_route.odb: $(RESULTS)/5_2_route_trunk.odb $(STAMPS)/repair.sum
	rm -rf $@ $@.repaired $@.repaired.neighbours $@.neighbours $(RESULTS)/5_2_route_repair
	$(ORFS) REPAIR_IN=$(abspath $<) REPAIR_RESULT=$(abspath $@).repaired REPAIR_WORK=$(abspath $(RESULTS))/5_2_route_repair \
		RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair run
	test -s $@.repaired
	grep "^route_repair" $(LOGS)/5_2_route_repair.log
	UNTOUCHED_BEFORE=$< UNTOUCHED_AFTER=$@.repaired UNTOUCHED_NEIGHBOURS=$@.repaired.neighbours \
		openroad -exit -no_init scripts/check_untouched.tcl \
		> $(LOGS)/5_2_route_untouched.log; status=$$?; grep -E '^(PASS|FAIL|note)' $(LOGS)/5_2_route_untouched.log; exit $$status
	mv $@.repaired.neighbours $@.neighbours
	mv $@.repaired $@

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist and parasitics, then the GDS
final: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/final.sum $(RESULTS)/5_route.odb
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Restart from a stage, whatever has changed
redo-%:
	rm -f $(STAMPS)/$*.sum
	$(MAKE) $*

redo-gds:
	rm -f $(RESULTS)/6_final.gds
	$(MAKE) gds

# Floorplan and scan targets on the placed database, and the same check on a
# copy with bank 3 moved off its row, which must fail on macro_rows, and on
# one with a VSS pin cut back off the die edge, which must fail on supply_reach
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan:
	FLOORPLAN_ODB=$(PLACED_ODB) FLOW_CONFIG=flow/config.mk openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-bad:
	FLOORPLAN_ODB=$(PLACED_ODB) BAD_ODB=$(WORK)/moved_macro.odb openroad -exit -no_init tests/cases/moved_macro.tcl
	! FLOORPLAN_ODB=$(WORK)/moved_macro.odb FLOW_CONFIG=flow/config.mk openroad -exit -no_init \
		scripts/check_floorplan.tcl > $(WORK)/moved_macro.log
	cat $(WORK)/moved_macro.log
	grep -q '^FAIL macro_rows:' $(WORK)/moved_macro.log
	FLOORPLAN_ODB=$(PLACED_ODB) BAD_ODB=$(WORK)/inner_supply_pin.odb openroad -exit -no_init tests/cases/inner_supply_pin.tcl
	! FLOORPLAN_ODB=$(WORK)/inner_supply_pin.odb FLOW_CONFIG=flow/config.mk openroad -exit -no_init \
		scripts/check_floorplan.tcl > $(WORK)/inner_supply_pin.log
	cat $(WORK)/inner_supply_pin.log
	grep -q '^FAIL supply_reach/VSS:' $(WORK)/inner_supply_pin.log

# Clock insertion, skew and macro offset, one session a corner, and the same
# check on a copy with one macro pair clocked late, which must fail on
# macro_offset at the slow corner
CLOCK_ODB ?= $(SIGNED_RESULTS)/6_final.odb
CLOCK_CORNERS := slow typ fast
CLOCK_SPEF_DIR ?= build/signoff/yasso_mrc/parasitics
check-clock:
	status=0; for corner in $(CLOCK_CORNERS); do \
		spef=$$(ls $(CLOCK_SPEF_DIR)/$${corner}_*.spef) || exit 1; \
		CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
			openroad -exit -no_init scripts/check_clock.tcl || status=1; \
	done; exit $$status

check-clock-bad:
	CLOCK_ODB=$(RESULTS)/4_cts.odb BAD_ODB=$(WORK)/late_macro_clock.odb openroad -exit -no_init tests/cases/late_macro_clock.tcl
	! CLOCK_ODB=$(WORK)/late_macro_clock.odb CLOCK_CORNER=slow openroad -exit -no_init \
		scripts/check_clock.tcl > $(WORK)/late_macro_clock.log
	cat $(WORK)/late_macro_clock.log
	grep -q '^FAIL macro_offset/slow:' $(WORK)/late_macro_clock.log

# Clock trunk width on the routed database, and the same check on a copy with
# one trunk net rerouted at minimum width, which must fail on that net
ROUTED_ODB ?= $(SIGNED_RESULTS)/6_final.odb
check-trunk:
	TRUNK_ODB=$(ROUTED_ODB) openroad -exit -no_init scripts/check_trunk.tcl

check-trunk-bad:
	TRUNK_ODB=$(ROUTED_ODB) BAD_ODB=$(WORK)/narrow_trunk.odb openroad -exit -no_init tests/cases/narrow_trunk.tcl
	! TRUNK_ODB=$(WORK)/narrow_trunk.odb openroad -exit -no_init scripts/check_trunk.tcl > $(WORK)/narrow_trunk.log
	cat $(WORK)/narrow_trunk.log
	grep -q '^FAIL trunk_width/clk_core_trunk:' $(WORK)/narrow_trunk.log

# Nets that the post-route repair did not touch keep their wires, and the
# same check on a copy of the repaired database with one such net's wire
# moved, which must fail on untouched
UNTOUCHED_BEFORE ?= $(RESULTS)/5_2_route_trunk.odb
UNTOUCHED_AFTER ?= $(RESULTS)/5_2_route.odb
.PHONY: check-untouched check-untouched-bad
UNTOUCHED_NEIGHBOURS ?= $(UNTOUCHED_AFTER).neighbours
check-untouched:
	UNTOUCHED_BEFORE=$(UNTOUCHED_BEFORE) UNTOUCHED_AFTER=$(UNTOUCHED_AFTER) UNTOUCHED_NEIGHBOURS=$(UNTOUCHED_NEIGHBOURS) \
		openroad -exit -no_init scripts/check_untouched.tcl

check-untouched-bad:
	UNTOUCHED_BEFORE=$(UNTOUCHED_BEFORE) UNTOUCHED_AFTER=$(UNTOUCHED_AFTER) BAD_ODB=$(WORK)/moved_wire.odb \
		openroad -exit -no_init tests/cases/moved_wire.tcl
	! UNTOUCHED_BEFORE=$(UNTOUCHED_BEFORE) UNTOUCHED_AFTER=$(WORK)/moved_wire.odb UNTOUCHED_NEIGHBOURS=$(UNTOUCHED_NEIGHBOURS) \
		openroad -exit -no_init scripts/check_untouched.tcl > $(WORK)/moved_wire.log
	cat $(WORK)/moved_wire.log
	grep -q '^FAIL untouched: 1 of' $(WORK)/moved_wire.log

# Supply current density on the per-segment currents of sign-off's ir check,
# at 1.25 times the workload's current against 70% of 60% of the technology
# LEF's DC limit, and the same check on a copy with the busiest VDD segment
# on TopMetal1 at ten times its current, which must fail on that layer. The
# widths and cuts come from the layout that sign-off wrote beside its ir files.
.PHONY: check-current check-current-bad
CURRENT_DIR ?= build/signoff/yasso_mrc
CURRENT_WORK ?= build/current
CURRENT_REPORT ?= build/own/current_density.rpt
CURRENT_RUN ?=
CURRENT_LEFS := --tech-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef
check-current:
	mkdir -p $(CURRENT_WORK) $(dir $(CURRENT_REPORT))
	python3 scripts/check_current.py $(CURRENT_LEFS) --net VDD --net VSS \
		--report $(CURRENT_REPORT) $(if $(CURRENT_RUN),--run '$(CURRENT_RUN)') $(CURRENT_DIR)

check-current-bad:
	python3 tests/cases/overloaded_strap.py $(CURRENT_DIR) $(CURRENT_WORK)/overloaded_strap
	! python3 scripts/check_current.py $(CURRENT_LEFS) --net VDD --net VSS \
		--def $(CURRENT_DIR)/layout/final.def $(CURRENT_WORK)/overloaded_strap > $(CURRENT_WORK)/overloaded_strap.log
	cat $(CURRENT_WORK)/overloaded_strap.log
	grep -q '^FAIL current/VDD/TopMetal1: [0-9.]* mA/um against' $(CURRENT_WORK)/overloaded_strap.log

# Power of the workload by group from sign-off's power step, and the same
# report on a copy with one row cut short, which must fail on that row
.PHONY: power-groups power-groups-bad clock-buffers
POWER_DIR ?= build/signoff/yasso_mrc/power
power-groups:
	mkdir -p build/own
	rm -f build/own/power_groups.rpt
	python3 scripts/power_groups.py $(POWER_DIR) --report build/own/power_groups.rpt

power-groups-bad:
	rm -rf build/own/power_groups_bad
	tests/cases/power_groups_bad.sh $(POWER_DIR) build/own/power_groups_bad

# Clock tree cells by clock, level and cell type on the signed-off database
CLOCK_BUFFERS_ODB ?= $(SIGNED_RESULTS)/6_final.odb
clock-buffers:
	mkdir -p build/own
	CLOCK_BUFFERS_ODB=$(CLOCK_BUFFERS_ODB) openroad -exit -no_init scripts/clock_buffers.tcl > build/own/clock_buffers.log
	grep '^clock_buffers ' build/own/clock_buffers.log > build/own/clock_buffers.rpt
	cat build/own/clock_buffers.rpt

# Clock network power by clock, level and cell type from sign-off's power
# step and typical parasitics, and the same report on a power folder without
# the row of one clock buffer, which must fail on that buffer
.PHONY: clock-power clock-power-bad
CLOCK_POWER_ODB ?= $(SIGNED_RESULTS)/6_final.odb
CLOCK_POWER_SPEF ?= build/signoff/yasso_mrc/parasitics/typ_1p20V_25C.spef
clock-power:
	mkdir -p build/own
	rm -f build/own/clock_power.rpt
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_DIR=$(POWER_DIR) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_power.tcl > build/own/clock_power.log 2>&1 \
		|| { tail -1 build/own/clock_power.log; exit 1; }
	grep '^clock_power ' build/own/clock_power.log > build/own/clock_power.rpt
	cat build/own/clock_power.rpt

clock-power-bad:
	rm -rf build/own/clock_power_bad
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) NUM_CORES=$(NUM_CORES) \
		tests/cases/clock_power_bad.sh $(POWER_DIR) build/own/clock_power_bad

# Slew over the flow's 0.75 ns aim at the slow corner on sign-off's
# parasitics under the flow's final SDC. The count may not rise over
# SLEW_BOUND, which is release 1.3's (r15). The same report on a copy whose
# twenty slowest nets under the aim have the weakest driver of their kind
# must fail on the count.
.PHONY: slew-report slew-report-bad
SLEW_ODB ?= $(SIGNED_RESULTS)/6_final.odb
SLEW_SDC ?= $(SIGNED_RESULTS)/6_final.sdc
SLEW_SPEF ?= build/signoff/yasso_mrc/parasitics/slow_1p08V_125C.spef
SLEW_SRAM ?= $(WORK)/sram/$(SRAM)_slow_1p08V_125C.lib
SLEW_BOUND ?= 86
SLEW_OWN ?= build/own
SLEW_INPUTS = SLEW_ODB=$(SLEW_ODB) SLEW_SDC=$(SLEW_SDC) SLEW_SPEF=$(SLEW_SPEF) SLEW_SRAM=$(SLEW_SRAM) \
	SLEW_BOUND=$(SLEW_BOUND)
slew-report: | $(SLEW_SRAM)
	mkdir -p $(SLEW_OWN)
	rm -f $(SLEW_OWN)/slew_report.rpt
	$(SLEW_INPUTS) openroad -exit -no_init -threads $(NUM_CORES) scripts/slew_report.tcl \
		> $(SLEW_OWN)/slew_report.log 2>&1; status=$$?; \
		grep -E '^(slew_report|PASS|FAIL)' $(SLEW_OWN)/slew_report.log > $(SLEW_OWN)/slew_report.rpt; \
		cat $(SLEW_OWN)/slew_report.rpt; \
		if [ $$status -ne 0 ]; then tail -1 $(SLEW_OWN)/slew_report.log; fi; exit $$status

slew-report-bad: | $(SLEW_SRAM)
	mkdir -p $(SLEW_OWN)/slew_report_bad
	$(SLEW_INPUTS) BAD_ODB=$(SLEW_OWN)/slew_report_bad/weak_drivers.odb \
		openroad -exit -no_init -threads $(NUM_CORES) tests/cases/weak_drivers.tcl \
		> $(SLEW_OWN)/slew_report_bad/weak_drivers_case.log 2>&1 \
		|| { tail -1 $(SLEW_OWN)/slew_report_bad/weak_drivers_case.log; exit 1; }
	grep -c '^weak_drivers:' $(SLEW_OWN)/slew_report_bad/weak_drivers_case.log
	! $(SLEW_INPUTS) SLEW_ODB=$(SLEW_OWN)/slew_report_bad/weak_drivers.odb \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/slew_report.tcl \
		> $(SLEW_OWN)/slew_report_bad/weak_drivers.log 2>&1
	grep -E '^(PASS|FAIL)' $(SLEW_OWN)/slew_report_bad/weak_drivers.log
	grep -q '^FAIL slew_count: ' $(SLEW_OWN)/slew_report_bad/weak_drivers.log

# Clock network power on estimated parasitics at the typical corner, with
# the workload's clock gate activity (flow/clock_activity.tsv). On
# 5_1_grt.odb CLOCK_ESTIMATE_PARASITICS=global_routing reads the global
# routes kept in the database. The same report with one gate left out of
# the table must fail on that gate. make clock-activity
# CLOCK_ACTIVITY_RUN=<run> writes the table again from a sign-off folder.
.PHONY: clock-estimate clock-estimate-bad clock-activity
CLOCK_ESTIMATE_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_ESTIMATE_PARASITICS ?= placement
CLOCK_ESTIMATE_SRAM ?= $(WORK)/sram/$(SRAM)_typ_1p20V_25C.lib
CLOCK_ESTIMATE = CLOCK_ESTIMATE_ODB=$(CLOCK_ESTIMATE_ODB) CLOCK_ESTIMATE_SRAM=$(CLOCK_ESTIMATE_SRAM) \
	CLOCK_ESTIMATE_PARASITICS=$(CLOCK_ESTIMATE_PARASITICS)
clock-estimate: | $(CLOCK_ESTIMATE_SRAM)
	mkdir -p build/own
	rm -f build/own/clock_estimate.rpt
	$(CLOCK_ESTIMATE) CLOCK_ESTIMATE_ACTIVITY=flow/clock_activity.tsv \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_estimate.tcl > build/own/clock_estimate.log 2>&1 \
		|| { tail -1 build/own/clock_estimate.log; exit 1; }
	grep '^clock_estimate ' build/own/clock_estimate.log > build/own/clock_estimate.rpt
	cat build/own/clock_estimate.rpt

clock-estimate-bad: | $(CLOCK_ESTIMATE_SRAM)
	rm -rf build/own/clock_estimate_bad
	$(CLOCK_ESTIMATE) NUM_CORES=$(NUM_CORES) \
		tests/cases/clock_estimate_bad.sh flow/clock_activity.tsv build/own/clock_estimate_bad

CLOCK_ACTIVITY_DIR ?= build/signoff/yasso_mrc
clock-activity:
	test -n "$(CLOCK_ACTIVITY_RUN)"
	python3 scripts/clock_activity.py $(CLOCK_ACTIVITY_DIR)/activity/activity.tcl $(CLOCK_ACTIVITY_DIR)/layout/final.v \
		--run $(CLOCK_ACTIVITY_RUN) --output flow/clock_activity.tsv

# Cells by unit at synthesis
cells: $(RESULTS)/1_synth.odb
	python3 flow/unit_cells.py $(WORK)/reports/ihp-sg13g2/yasso_mrc/base/synth_stat.txt

# Layout picture of the latest stage, and of PICTURE_WINDOW (X0 Y0 X1 Y1 in um) if given
picture:
	PICTURE_ODB=$(lastword $(wildcard $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(RESULTS)/5_1_grt.odb $(RESULTS)/6_final.odb)) \
	PICTURE_BOXES=$(WORK)/layout.txt openroad -exit -no_init flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(WORK)/layout.txt $(WORK)/layout.png
	$(if $(PICTURE_WINDOW),$(PYTHON_EXE) flow/picture.py $(WORK)/layout.txt $(WORK)/layout_window.png $(PICTURE_WINDOW))

# Clock tree picture, by default of the tree stage, labelled with the run
# (RUN=r16, say) and the stage of its database
RUN ?= unnamed
CLOCK_PICTURE_ODB ?= $(RESULTS)/4_cts.odb
clock-picture:
	CLOCK_PICTURE_ODB=$(CLOCK_PICTURE_ODB) CLOCK_PICTURE_DUMP=$(WORK)/clock_tree.txt \
	openroad -exit -no_init flow/clock_picture.tcl
	$(PYTHON_EXE) flow/clock_picture.py $(WORK)/clock_tree.txt $(WORK)/clock_tree.png '$(RUN)'

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)

# Own simulations on the final netlist
# Each check also runs once on a bad input, which must fail: chain 3 cut at
# its first link, an SRAM model with one stuck bit, and an RTL copy whose BIST
# controller leaves done_q out of its reset.
SIM_NETLIST ?= $(SIGNED_RESULTS)/6_final.v
SIM_WORK := build/own_sim
.PHONY: sim-scan sim-scan-bad sim-mbist sim-mbist-bad sim-four-state sim-four-state-bad
sim-scan:
	NETLIST=$(SIM_NETLIST) SIM_DIR=$(SIM_WORK)/scan scripts/sim/scan_shift.sh

sim-scan-bad:
	mkdir -p $(SIM_WORK)/cases
	tests/cases/broken_scan_link.sh $(SIM_NETLIST) $(SIM_WORK)/cases/broken_scan_link.v
	! NETLIST=$(SIM_WORK)/cases/broken_scan_link.v SIM_DIR=$(SIM_WORK)/scan_bad \
		scripts/sim/scan_shift.sh > $(SIM_WORK)/broken_scan_link.log
	cat $(SIM_WORK)/broken_scan_link.log
	grep -q '^FAIL shift/chain3:' $(SIM_WORK)/broken_scan_link.log

sim-mbist:
	NETLIST=$(SIM_NETLIST) SIM_DIR=$(SIM_WORK)/mbist scripts/sim/mbist.sh

sim-mbist-bad:
	! NETLIST=$(SIM_NETLIST) SIM_DIR=$(SIM_WORK)/mbist_bad SRAM_MODEL=tests/cases/faulty_sram.v \
		scripts/sim/mbist.sh > $(SIM_WORK)/faulty_sram.log
	cat $(SIM_WORK)/faulty_sram.log
	grep -q '^FAIL mbist_fail: 1' $(SIM_WORK)/faulty_sram.log

sim-four-state:
	RTL_DIR=rtl SIM_DIR=$(SIM_WORK)/four_state scripts/sim/four_state.sh

sim-four-state-bad:
	tests/cases/no_done_reset.sh rtl $(SIM_WORK)/cases/no_done_reset
	! RTL_DIR=$(SIM_WORK)/cases/no_done_reset SIM_DIR=$(SIM_WORK)/four_state_bad \
		scripts/sim/four_state.sh > $(SIM_WORK)/no_done_reset.log
	cat $(SIM_WORK)/no_done_reset.log
	grep -q '^FAIL known/mbist_done:' $(SIM_WORK)/no_done_reset.log

# Hold at the macro input pins (design review R10 and R11), slow and fast in
# func and mbist, on the signed-off database with sign-off's parasitics
HOLD_ODB ?= $(SIGNED_RESULTS)/6_final.odb
HOLD_SPEF_DIR ?= build/signoff/yasso_mrc/parasitics
.PHONY: macro-hold
macro-hold:
	mkdir -p build/own
	for corner in slow fast; do \
		spef=$$(ls $(HOLD_SPEF_DIR)/$${corner}_*.spef) || exit 1; \
		for mode in func mbist; do \
			HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$$spef HOLD_CORNER=$$corner HOLD_SDC=constraints/$$mode.sdc \
				openroad -exit -no_init scripts/macro_hold.tcl > build/own/macro_hold_$${corner}_$$mode.log || exit 1; \
			grep '^macro_hold' build/own/macro_hold_$${corner}_$$mode.log || exit 1; \
		done; \
	done > build/own/macro_hold.rpt.new
	mv build/own/macro_hold.rpt.new build/own/macro_hold.rpt
	cat build/own/macro_hold.rpt

# Per-corner parasitics of the final database, extracted as sign-off does
SPEF_CORNERS := slow typ fast
$(SIGNED_RESULTS)/6_final_slow.spef $(SIGNED_RESULTS)/6_final_typ.spef $(SIGNED_RESULTS)/6_final_fast.spef &: \
		$(SIGNED_RESULTS)/6_final.odb flow/corner_spefs.tcl flow/extract.tcl flow/set_rc.tcl
	SPEF_ODB=$< SPEF_PREFIX=$(SIGNED_RESULTS)/6_final_rcx CORNERS="$(SPEF_CORNERS)" \
		RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		openroad -exit -no_init -threads $(NUM_CORES) flow/corner_spefs.tcl
	for corner in $(SPEF_CORNERS); do mv $(SIGNED_RESULTS)/6_final_rcx_$$corner.spef $(SIGNED_RESULTS)/6_final_$$corner.spef; done

# The flow's own timing on the final database, one session a mode and
# corner, for the correlation with sign-off. REPORT_SPEF_DIR can point at
# sign-off's parasitics instead of the flow's.
REPORT_ODB ?= $(SIGNED_RESULTS)/6_final.odb
REPORT_SPEF_DIR ?= $(SIGNED_RESULTS)
REPORT_OUT ?= build/own/timing
REPORT_LIBERTY_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_slow_1p08V_125C.lib
REPORT_LIBERTY_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_typ_1p20V_25C.lib
REPORT_LIBERTY_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_fast_1p32V_m55C.lib
.PHONY: route-report
route-report:
	mkdir -p $(REPORT_OUT)
	$(foreach corner,$(SPEF_CORNERS),spef=$$(ls $(REPORT_SPEF_DIR)/*$(corner)*.spef | head -1); test -s "$$spef" || exit 1; \
		for mode in func shift mbist; do \
			REPORT_ODB=$(REPORT_ODB) REPORT_SPEF=$$spef REPORT_SDC=constraints/$$mode.sdc \
				REPORT_MODE=$$mode REPORT_CORNER=$(corner) REPORT_LIBERTY="$(REPORT_LIBERTY_$(corner))" \
				REPORT_FILE=$(REPORT_OUT)/$${mode}_$(corner).tsv \
				openroad -exit -no_init -threads 2 flow/route_report.tcl > $(REPORT_OUT)/$${mode}_$(corner).log 2>&1 & \
		done; \
		wait;)
	grep -h '^route_report' $(REPORT_OUT)/*.log | sort | tee $(REPORT_OUT)/summary.txt
	test $$(grep -c '^route_report' $(REPORT_OUT)/summary.txt) -eq 9

# Antenna rule with the SRAMs' own metal and gates
# scripts/antenna_strict.py runs a stricter copy of the kit's antenna deck,
# in which a driver or diode protects a gate only from the metal layer that
# joins it, on the signed-off GDS, SRAM layouts included. The bad case runs
# it on two small layouts from scripts/antenna_case.py: an SRAM whose
# A_ADDR[5] pin takes a 200 um Metal2 wire with nothing else joined must
# fail, and the same wire ending on a diode must pass.
ANTENNA_OUT ?= build/antenna
ANTENNA_GDS ?= $(SIGNED_RESULTS)/6_final.gds
ANTENNA_DEF ?= $(SIGNED_RESULTS)/6_final.def
ANTENNA_CASE = $(PYTHON_EXE) scripts/antenna_case.py $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds \
	$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	python3 scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top yasso_mrc --def $(ANTENNA_DEF) \
		--work $(ANTENNA_OUT)/final --threads $(NUM_CORES)

antenna-strict-bad:
	rm -rf $(ANTENNA_OUT)/cases
	mkdir -p $(ANTENNA_OUT)/cases
	$(ANTENNA_CASE) $(ANTENNA_OUT)/cases/wire.gds 200
	$(ANTENNA_CASE) $(ANTENNA_OUT)/cases/diode.gds 200 --diode
	python3 scripts/antenna_strict.py --gds $(ANTENNA_OUT)/cases/wire.gds --top antenna_case \
		--work $(ANTENNA_OUT)/cases/wire --expect fail
	python3 scripts/antenna_strict.py --gds $(ANTENNA_OUT)/cases/diode.gds --top antenna_case \
		--work $(ANTENNA_OUT)/cases/diode

# Hand-off views
# Every view comes from one database. VIEW_ODB and the other sources can be
# pointed at copies for a test, with VIEWS elsewhere. Each rule writes beside
# its target and stops on a missing or empty output, and every view is read
# back by a check whose log under $(VIEWS)/checks is part of make views.
VIEWS ?= build/views
VIEW_ODB ?= $(SIGNED_RESULTS)/6_final.odb
VIEW_GDS ?= $(SIGNED_RESULTS)/6_final.gds
VIEW_NETLIST ?= $(SIGNED_RESULTS)/6_final.v
VIEW_SPEF_slow ?= $(SIGNED_RESULTS)/6_final_slow.spef
VIEW_SPEF_typ ?= $(SIGNED_RESULTS)/6_final_typ.spef
VIEW_SPEF_fast ?= $(SIGNED_RESULTS)/6_final_fast.spef
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEW_FILES := $(addprefix $(VIEWS)/yasso_mrc,.gds .lef .v _pg.v _timing.v $(VIEW_CORNERS:%=_%.spef) \
	$(VIEW_CORNERS:%=_%.lib) $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=_$(mode)_%.sdc)))
VIEW_CHECKS := $(addprefix $(VIEWS)/checks/,gds.log lef.log netlist_flow.log netlist_power.log \
	$(VIEW_CORNERS:%=lib_%.log) $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=sdc_$(mode)_%.log)))
.PHONY: views views-bad views-margins signoff signoff-run
views: $(VIEW_FILES) $(VIEW_CHECKS)

# The final step writes these beside the database
$(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

# Libraries and LEFs of each corner
VIEW_LIBERTY_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(WORK)/sram/$(SRAM)_slow_1p08V_125C.lib
VIEW_LIBERTY_typ := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(WORK)/sram/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBERTY_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(WORK)/sram/$(SRAM)_fast_1p32V_m55C.lib
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(SRAM).lef

# The corners' SPEFs come from one extraction with the capacitance scaled
# per corner, so each must carry its own corner's unit
VIEW_SPEF_SCALE_slow := 1.12
VIEW_SPEF_SCALE_typ := 1
VIEW_SPEF_SCALE_fast := 0.88

define copy_view
mkdir -p $(@D)
cp $< $@.new
test -s $@.new
mv $@.new $@
endef

$(VIEWS)/yasso_mrc.gds: $(VIEW_GDS)
	$(copy_view)

$(VIEWS)/yasso_mrc.v: $(VIEW_NETLIST)
	$(copy_view)

$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS)/yasso_mrc_$(corner).spef: $(VIEW_SPEF_$(corner)) ; $$(copy_view)))

# The flow's netlist leaves out the antenna diodes, which load their nets
# and which the SPEF names, so the timing netlist keeps them.
$(VIEWS)/yasso_mrc_pg.v $(VIEWS)/yasso_mrc_timing.v: $(VIEWS)/yasso_mrc_%.v: scripts/view_netlist.tcl $(VIEW_ODB) | $(SRAM_COPIES)
	mkdir -p $(@D)
	NETLIST_ODB=$(VIEW_ODB) NETLIST_OUT=$@.new NETLIST_KIND=$(if $(filter pg,$*),power,timing) \
		NETLIST_LIBERTY="$(VIEW_LIBERTY_typ)" openroad -exit -no_init -threads $(NUM_CORES) scripts/view_netlist.tcl
	test -s $@.new
	mv $@.new $@

$(VIEWS)/yasso_mrc.lef: scripts/view_lef.tcl $(VIEW_ODB)
	mkdir -p $(@D)
	LEF_ODB=$(VIEW_ODB) LEF_OUT=$@.new LEF_CELL_LEFS="$(VIEW_CELL_LEFS)" \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/view_lef.tcl
	test -s $@.new
	mv $@.new $@

# SDC per mode and corner, with the port budgets resolved to numbers on this
# layout, and the source SDC's worst slacks for the read-back
define sdc_view
$(VIEWS)/yasso_mrc_$(1)_$(2).sdc: scripts/write_sdc.tcl constraints/$(1).sdc $(VIEW_ODB) $(VIEW_SPEF_$(2)) | $(SRAM_COPIES)
	mkdir -p $$(@D) $(VIEWS)/checks
	SDC_SOURCE=constraints/$(1).sdc SDC_CORNER=$(2) SDC_ODB=$(VIEW_ODB) SDC_SPEF=$(VIEW_SPEF_$(2)) \
		SDC_LIBERTY="$(VIEW_LIBERTY_$(2))" SDC_OUT=$$@.new SDC_SLACK=$(VIEWS)/checks/sdc_$(1)_$(2).slack \
		openroad -exit -no_init -threads $(NUM_CORES) scripts/write_sdc.tcl
	test -s $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_view,$(mode),$(corner)))))

# Timing models, one openroad session a corner with only its Liberty and
# its SPEF read, constrained by its mbist SDC: mbist_en is free there, so the
# model has its setup and hold arcs beside those of every functional path
$(VIEWS)/yasso_mrc_%.lib: flow/views.tcl $(VIEWS)/yasso_mrc_mbist_%.sdc $(VIEW_ODB) $(VIEWS)/yasso_mrc_%.spef | $(SRAM_COPIES)
	VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/yasso_mrc_$*.spef VIEW_SDC=$(VIEWS)/yasso_mrc_mbist_$*.sdc \
		VIEW_CORNER=$* VIEW_LIBERTY="$(VIEW_LIBERTY_$*)" VIEW_LIB=$@.new \
		openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl
	test -s $@.new
	mv $@.new $@

# Read-back checks
# A check's log is kept only when every item passed.
define view_check
mkdir -p $(@D)
$(1) > $@.new 2>&1; status=$$?; grep -E '^(PASS|FAIL|note|view_check)' $@.new; exit $$status
mv $@.new $@
endef

$(VIEWS)/checks/gds.log: scripts/view_check_gds.py $(VIEWS)/yasso_mrc.gds $(VIEWS)/yasso_mrc.lef
	$(call view_check,$(PYTHON_EXE) scripts/view_check_gds.py $(VIEWS)/yasso_mrc.gds $(VIEWS)/yasso_mrc.lef)

$(VIEWS)/checks/lef.log: scripts/view_check_lef.tcl $(VIEWS)/yasso_mrc.lef $(VIEW_ODB)
	$(call view_check,CHECK_ODB=$(VIEW_ODB) CHECK_LEF=$(VIEWS)/yasso_mrc.lef openroad -exit -no_init scripts/view_check_lef.tcl)

$(VIEWS)/checks/lib_%.log: scripts/view_check_lib.tcl $(VIEWS)/yasso_mrc_%.lib $(VIEWS)/yasso_mrc.lef $(VIEWS)/yasso_mrc_mbist_%.sdc
	$(call view_check,$(call VIEW_LIB_CHECK,$(VIEWS)/yasso_mrc_$*.lib,$*,$(VIEWS)/checks))

# A timing model (1) of corner (2) against that corner's mbist SDC view,
# with its work files in (3)
VIEW_LIB_CHECK = CHECK_LIB=$(1) CHECK_CORNER=$(2) CHECK_LEF=$(VIEWS)/yasso_mrc.lef \
	CHECK_TECH_LEF=$(VIEW_TECH_LEF) CHECK_CELL_LIB=$(firstword $(VIEW_LIBERTY_$(2))) \
	CHECK_SDC=$(VIEWS)/yasso_mrc_mbist_$(2).sdc CHECK_WORK=$(3) openroad -exit -no_init scripts/view_check_lib.tcl

VIEW_TIMING_CHECK = CHECK_LIBERTY="$(VIEW_LIBERTY_$(1))" CHECK_SPEF=$(VIEWS)/yasso_mrc_$(1).spef \
	CHECK_SPEF_SCALE=$(VIEW_SPEF_SCALE_$(1)) CHECK_LEF=$(VIEWS)/yasso_mrc.lef sta -no_init -exit scripts/view_check_timing.tcl

$(VIEWS)/checks/netlist_flow.log: scripts/view_check_timing.tcl $(VIEWS)/yasso_mrc.v $(VIEWS)/yasso_mrc_slow.spef $(VIEWS)/yasso_mrc.lef
	$(call view_check,CHECK_KIND=flow CHECK_NETLIST=$(VIEWS)/yasso_mrc.v $(call VIEW_TIMING_CHECK,slow))

$(VIEWS)/checks/netlist_power.log: scripts/view_check_timing.tcl $(VIEWS)/yasso_mrc_pg.v $(VIEWS)/yasso_mrc_slow.spef $(VIEWS)/yasso_mrc.lef
	$(call view_check,CHECK_KIND=power CHECK_NETLIST=$(VIEWS)/yasso_mrc_pg.v $(call VIEW_TIMING_CHECK,slow))

# Each SDC on the timing netlist and its corner's SPEF must give the source
# SDC's worst setup and hold slack within 1 ps
define sdc_check
$(VIEWS)/checks/sdc_$(1)_$(2).log: scripts/view_check_timing.tcl $(VIEWS)/yasso_mrc_timing.v $(VIEWS)/yasso_mrc_$(2).spef \
		$(VIEWS)/yasso_mrc_$(1)_$(2).sdc $(VIEWS)/yasso_mrc.lef
	$$(call view_check,CHECK_KIND=timing CHECK_NETLIST=$(VIEWS)/yasso_mrc_timing.v CHECK_SDC=$(VIEWS)/yasso_mrc_$(1)_$(2).sdc \
		CHECK_SLACK=$(VIEWS)/checks/sdc_$(1)_$(2).slack $$(call VIEW_TIMING_CHECK,$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_check,$(mode),$(corner)))))

# The same checks on bad copies of the views, each of which must fail on
# its item: a GDS whose top cell is another, a LEF with one pin moved, a
# Liberty cut in half, a model written from the func SDC (no mbist_en arcs),
# a netlist cut in half, a slow SPEF with the typical unit, and an SDC that
# names a port the block does not have
VIEW_BAD := $(VIEWS)/bad
views-bad: $(VIEW_FILES)
	mkdir -p $(VIEW_BAD)
	$(PYTHON_EXE) tests/cases/view_renamed_gds.py $(VIEW_BAD)/renamed.gds
	! $(PYTHON_EXE) scripts/view_check_gds.py $(VIEW_BAD)/renamed.gds $(VIEWS)/yasso_mrc.lef > $(VIEW_BAD)/renamed_gds.log
	grep '^FAIL' $(VIEW_BAD)/renamed_gds.log
	grep -q '^FAIL top_cell:' $(VIEW_BAD)/renamed_gds.log
	tests/cases/view_moved_pin.sh $(VIEWS)/yasso_mrc.lef $(VIEW_BAD)/moved_pin.lef
	! CHECK_ODB=$(VIEW_ODB) CHECK_LEF=$(VIEW_BAD)/moved_pin.lef openroad -exit -no_init scripts/view_check_lef.tcl > $(VIEW_BAD)/moved_pin.log
	grep '^FAIL' $(VIEW_BAD)/moved_pin.log
	grep -q '^FAIL pins: .*hdr_data\[0\]' $(VIEW_BAD)/moved_pin.log
	tests/cases/view_truncated.sh $(VIEWS)/yasso_mrc_fast.lib $(VIEW_BAD)/truncated_fast.lib
	! $(call VIEW_LIB_CHECK,$(VIEW_BAD)/truncated_fast.lib,fast,$(VIEW_BAD)) > $(VIEW_BAD)/truncated_lib.log
	grep '^FAIL' $(VIEW_BAD)/truncated_lib.log
	grep -q '^FAIL lib_read:' $(VIEW_BAD)/truncated_lib.log
	VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEWS)/yasso_mrc_fast.spef VIEW_SDC=$(VIEWS)/yasso_mrc_func_fast.sdc \
		VIEW_CORNER=fast VIEW_LIBERTY="$(VIEW_LIBERTY_fast)" VIEW_LIB=$(VIEW_BAD)/func_sdc_fast.lib \
		openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl > $(VIEW_BAD)/func_sdc_model.log
	! $(call VIEW_LIB_CHECK,$(VIEW_BAD)/func_sdc_fast.lib,fast,$(VIEW_BAD)) > $(VIEW_BAD)/func_sdc_lib.log
	grep '^FAIL' $(VIEW_BAD)/func_sdc_lib.log
	grep -q '^FAIL model_arcs: .*mbist_en' $(VIEW_BAD)/func_sdc_lib.log
	tests/cases/view_truncated.sh $(VIEWS)/yasso_mrc_timing.v $(VIEW_BAD)/truncated_timing.v
	! CHECK_KIND=timing CHECK_NETLIST=$(VIEW_BAD)/truncated_timing.v $(call VIEW_TIMING_CHECK,slow) > $(VIEW_BAD)/truncated_netlist.log
	grep '^FAIL' $(VIEW_BAD)/truncated_netlist.log
	grep -q '^FAIL netlist:' $(VIEW_BAD)/truncated_netlist.log
	tests/cases/view_typical_unit.sh $(VIEWS)/yasso_mrc_slow.spef $(VIEW_BAD)/typical_unit_slow.spef
	! CHECK_KIND=timing CHECK_NETLIST=$(VIEWS)/yasso_mrc_timing.v CHECK_LIBERTY="$(VIEW_LIBERTY_slow)" \
		CHECK_SPEF=$(VIEW_BAD)/typical_unit_slow.spef CHECK_SPEF_SCALE=$(VIEW_SPEF_SCALE_slow) \
		CHECK_LEF=$(VIEWS)/yasso_mrc.lef sta -no_init -exit scripts/view_check_timing.tcl > $(VIEW_BAD)/typical_unit.log
	grep '^FAIL' $(VIEW_BAD)/typical_unit.log
	grep -q '^FAIL spef_unit:' $(VIEW_BAD)/typical_unit.log
	tests/cases/view_missing_port.sh $(VIEWS)/yasso_mrc_func_slow.sdc $(VIEW_BAD)/missing_port_func_slow.sdc
	! CHECK_KIND=timing CHECK_NETLIST=$(VIEWS)/yasso_mrc_timing.v CHECK_SDC=$(VIEW_BAD)/missing_port_func_slow.sdc \
		CHECK_SLACK=$(VIEWS)/checks/sdc_func_slow.slack $(call VIEW_TIMING_CHECK,slow) > $(VIEW_BAD)/missing_port.log
	grep '^FAIL' $(VIEW_BAD)/missing_port.log
	grep -q '^FAIL sdc_read: .*hdr_strobe' $(VIEW_BAD)/missing_port.log

# Worst setup and hold slack per port group, mode and corner on the views
views-margins: $(VIEW_FILES)
	mkdir -p $(VIEWS)/margins
	$(foreach corner,slow fast,$(foreach mode,$(VIEW_MODES),MARGIN_NETLIST=$(VIEWS)/yasso_mrc_timing.v \
		MARGIN_SPEF=$(VIEWS)/yasso_mrc_$(corner).spef MARGIN_SDC=$(VIEWS)/yasso_mrc_$(mode)_$(corner).sdc \
		MARGIN_LIBERTY="$(VIEW_LIBERTY_$(corner))" sta -no_init -exit scripts/view_port_margins.tcl \
		> $(VIEWS)/margins/$(mode)_$(corner).log || exit 1;))
	grep -h '^port_margin' $(VIEWS)/margins/*.log | tee $(VIEWS)/margins/port_margins.rpt
	test $$(grep -c '^port_margin' $(VIEWS)/margins/port_margins.rpt) -gt 0

# Sign-off
# Every step runs whatever failed before it, and a summary closes the run.
# On a clean checkout make gds builds every stage, otherwise the stamps rerun
# what changed. A stage that fails there is tried again by the views.
SIGNOFF_CONFIG := signoff/yasso_mrc.toml
SIGNOFF_STEPS := gds signoff-run macro-hold power-groups power-groups-bad clock-buffers clock-power clock-power-bad \
	slew-report slew-report-bad antenna-strict antenna-strict-bad \
	check-floorplan check-floorplan-bad check-clock check-clock-bad check-trunk check-trunk-bad \
	check-untouched check-untouched-bad \
	sim-scan sim-scan-bad sim-mbist sim-mbist-bad sim-four-state sim-four-state-bad \
	check-current check-current-bad views views-bad views-margins
signoff: SHELL := /bin/bash
signoff:
	@summary=(); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		started=$$SECONDS; \
		if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed=1; fi; \
		summary+=("$$result $$step ($$((SECONDS - started)) s)"); \
	done; \
	echo "== summary"; \
	printf '%s\n' "$${summary[@]}"; \
	exit $$failed

# The command exits 0 on SIGNOFF OPEN too, so only a SIGNOFF PASS verdict
# passes here. SIGNOFF_FLAGS can add --release (the release bars) and
# --record (the run's figures into runs/signoff.csv).
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_FLAGS ?=
signoff-run: SHELL := /bin/bash
signoff-run: .SHELLFLAGS := -o pipefail -c
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | awk '{ print; fflush(); last = $$0 } END { exit last !~ /^SIGNOFF PASS / }'
