# Yasso-MRC build

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME

WORK := build/flow
RESULTS := $(WORK)/results/ihp-sg13g2/yasso_mrc/base
STAMPS := $(WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place flow-place-gp grt cells picture clean-flow FORCE
all: grt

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

# Stage inputs
# A stage reruns when the content of its inputs changes, never for a date
# alone, so the flow's own date checks are bypassed with its do- targets.
# The settings are arranged by stage, so a stage reads them only up to the
# heading of the next one.
SYNTH_INPUTS := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv))) $(or $(SDC_FILE),constraints/yasso_mrc.sdc)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
	flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_INPUTS := flow/capture.tcl flow/scan_stitch.tcl flow/place_check.tcl
GRT_INPUTS := flow/fastroute.tcl

define content_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@(sed -n '1,/^# $(3)/p' flow/config.mk; cat $(2)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),Floorplan))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),Placement))
$(eval $(call content_stamp,place,$(PLACE_INPUTS),Clock tree))
$(eval $(call content_stamp,grt,$(GRT_INPUTS),End))

# Stages
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum | $(SRAM_COPIES)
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

grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum $(RESULTS)/3_place.odb
	$(ORFS) do-cts do-5_1_grt

# Restart from a stage, whatever has changed
redo-%:
	rm -f $(STAMPS)/$*.sum
	$(MAKE) $*

# Cells by unit at synthesis
cells: $(RESULTS)/1_synth.odb
	python3 flow/unit_cells.py $(WORK)/reports/ihp-sg13g2/yasso_mrc/base/synth_stat.txt

# Layout picture of the latest stage
picture:
	PICTURE_ODB=$(lastword $(wildcard $(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb $(RESULTS)/5_1_grt.odb)) \
	PICTURE_BOXES=$(WORK)/layout.txt openroad -exit -no_init flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(WORK)/layout.txt $(WORK)/layout.png

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)
