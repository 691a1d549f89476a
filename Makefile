FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE

DESIGN_NICKNAME ?= alphorn_rsc
BUILD ?= $(CURDIR)/build/flow/$(DESIGN_NICKNAME)
SDC ?= $(CURDIR)/constraints/func.sdc
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RUN_RECORDS ?= $(CURDIR)/runs

# The platform overwrites DONT_USE_CELLS, so it is set here on make's command line.
# DFFHQx4 has no scan twin, and of SDF* and ICG* only the cells in use are lifted. SLVT
# cells are lifted by the stages after the tree.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
  *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD)/orfs \
  DESIGN_NICKNAME=$(DESIGN_NICKNAME) \
  VERILOG_FILES="$(VERILOG_FILES)" \
  SDC_FILE=$(SDC) \
  DONT_USE_CELLS="$(DONT_USE)"

STAGE = flow/scripts/stage
config_blocks = $(shell awk -v RS= 'NR == 1 || /^\# ($(1))\n/' flow/config.mk | sha256sum | cut -c1-16) $(MAKEOVERRIDES)
COMMON = design files|macros|corners

run_tcl = env STAGE_IN=$(1) STAGE_OUT=$(2) SDC=$(SDC) BUILD=$(BUILD) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

.PHONY: all synth floorplan macros pins pdn scan place stitch report check cts prewire grt grt_shift grt_repair route eco_spef eco_shift eco clock_trim eco_hold final gds views ci signoff \
  model xcheck clean_flow

all: report

synth:
	$(STAGE) synth $(BUILD)/1_synth.odb "$(call config_blocks,$(COMMON)|synthesis) $(DONT_USE)" \
	  $(VERILOG_FILES) $(SDC) flow/scripts/synth.sh flow/scripts/synth_states.tcl flow/scripts/synth_named.tcl \
	  flow/scripts/cell_count.py -- \
	  env ORFS_COMMAND='$(ORFS)' flow/scripts/synth.sh $(BUILD) $(RUN_RECORDS)

floorplan: synth
	$(STAGE) floorplan $(BUILD)/2_floorplan.odb "$(call config_blocks,$(COMMON)|floorplan)" \
	  $(BUILD)/1_synth.odb flow/floorplan.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/1_synth.odb,$(BUILD)/2_floorplan.odb,flow/floorplan.tcl)

macros: floorplan
	$(STAGE) macros $(BUILD)/3_macros.odb "$(call config_blocks,$(COMMON)|floorplan|macros)" \
	  $(BUILD)/2_floorplan.odb flow/macros.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/3_macros.odb,flow/macros.tcl)

pins: macros
	$(STAGE) pins $(BUILD)/4_pins.odb "$(call config_blocks,$(COMMON)|pins)" \
	  $(BUILD)/3_macros.odb flow/pins.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/3_macros.odb,$(BUILD)/4_pins.odb,flow/pins.tcl)

pdn: pins
	$(STAGE) pdn $(BUILD)/5_pdn.odb "$(call config_blocks,$(COMMON)|power grid)" \
	  $(BUILD)/4_pins.odb flow/pdn.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/4_pins.odb,$(BUILD)/5_pdn.odb,flow/pdn.tcl)

scan: pdn
	$(STAGE) scan $(BUILD)/6_scan.odb "$(call config_blocks,$(COMMON)|scan)" \
	  $(BUILD)/5_pdn.odb flow/scan_swap.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/5_pdn.odb,$(BUILD)/6_scan.odb,flow/scan_swap.tcl)

place: scan
	$(STAGE) place $(BUILD)/7_place.odb "$(call config_blocks,$(COMMON)|global placement)" \
	  $(BUILD)/6_scan.odb $(SDC) flow/place.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/6_scan.odb,$(BUILD)/7_place.odb,flow/place.tcl)

stitch: place
	$(STAGE) stitch $(BUILD)/8_stitch.odb "$(call config_blocks,$(COMMON)|scan)" \
	  $(BUILD)/7_place.odb flow/scan_stitch.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/7_place.odb,$(BUILD)/8_stitch.odb,flow/scan_stitch.tcl)

report: stitch
	$(STAGE) report $(BUILD)/reports/place.rpt "$(call config_blocks,$(COMMON)|global placement)" \
	  $(BUILD)/8_stitch.odb $(SDC) flow/report.tcl flow/scripts/open.tcl flow/scripts/shapes.tcl \
	  flow/scripts/layout_png.py -- \
	  $(call run_tcl,$(BUILD)/8_stitch.odb,$(BUILD)/reports/place.rpt,flow/report.tcl)

FINAL = $(CURDIR)/build/$(DESIGN_NICKNAME)

cts: stitch
	$(STAGE) cts $(BUILD)/9_cts.odb "$(call config_blocks,$(COMMON)|clock tree|hold)" \
	  $(BUILD)/8_stitch.odb $(SDC) flow/flow.sdc flow/cts.tcl flow/scripts/open.tcl \
	  flow/scripts/clock_tree.tcl flow/scripts/trunk_rc.tcl flow/scripts/hold.tcl \
	  flow/scripts/hold_causes.tcl flow/scripts/shapes.tcl flow/scripts/layout_png.py -- \
	  $(call run_tcl,$(BUILD)/8_stitch.odb,$(BUILD)/9_cts.odb,flow/cts.tcl)

prewire: cts
	$(STAGE) prewire $(BUILD)/9_prewire.odb "$(call config_blocks,$(COMMON)|clock tree|routing)" \
	  $(BUILD)/9_cts.odb $(SDC) flow/flow.sdc flow/prewire.tcl flow/scripts/open.tcl \
	  flow/scripts/wire_type.tcl -- \
	  $(call run_tcl,$(BUILD)/9_cts.odb,$(BUILD)/9_prewire.odb,flow/prewire.tcl)

grt: prewire
	$(STAGE) grt $(BUILD)/10_grt.odb "$(call config_blocks,$(COMMON)|clock tree|hold|routing)" \
	  $(BUILD)/9_prewire.odb $(BUILD)/9_prewire.spef $(SDC) flow/flow.sdc flow/global_route.tcl \
	  flow/scripts/open.tcl flow/scripts/mend_hold.tcl flow/scripts/global_parasitics.tcl -- \
	  $(call run_tcl,$(BUILD)/9_prewire.odb,$(BUILD)/10_grt.odb,flow/global_route.tcl)

grt_shift: grt
	$(STAGE) grt_shift $(BUILD)/10_grt_shift.odb "$(call config_blocks,$(COMMON)|clock tree|hold|routing)" \
	  $(BUILD)/10_grt.odb $(BUILD)/10_grt_func_setup.txt $(BUILD)/9_prewire.spef constraints/shift.sdc \
	  flow/global_route_shift.tcl flow/scripts/open.tcl flow/scripts/mend_hold.tcl \
	  flow/scripts/global_parasitics.tcl -- \
	  $(call run_tcl,$(BUILD)/10_grt.odb,$(BUILD)/10_grt_shift.odb,flow/global_route_shift.tcl)

grt_repair: grt_shift
	$(STAGE) grt_repair $(BUILD)/10_grt_repair.odb "$(call config_blocks,$(COMMON)|clock tree|hold|routing)" \
	  $(BUILD)/10_grt_shift.odb $(BUILD)/9_prewire.spef $(SDC) flow/flow.sdc flow/global_route_repair.tcl \
	  flow/scripts/open.tcl flow/scripts/global_parasitics.tcl -- \
	  $(call run_tcl,$(BUILD)/10_grt_shift.odb,$(BUILD)/10_grt_repair.odb,flow/global_route_repair.tcl)

route: grt_repair
	$(STAGE) route $(BUILD)/11_route.odb "$(call config_blocks,$(COMMON)|routing|detailed routing)" \
	  $(BUILD)/10_grt_repair.odb flow/detail_route.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/10_grt_repair.odb,$(BUILD)/11_route.odb,flow/detail_route.tcl)

eco_spef: route
	$(STAGE) eco_spef $(BUILD)/11_route.spef "$(call config_blocks,$(COMMON)|routing)" \
	  $(BUILD)/11_route.odb flow/extract.tcl flow/scripts/open.tcl -- \
	  $(call run_tcl,$(BUILD)/11_route.odb,$(BUILD)/11_route.spef,flow/extract.tcl)

eco_shift: eco_spef
	$(STAGE) eco_shift $(BUILD)/11_route_shift_hold.txt "$(call config_blocks,$(COMMON)|hold|routing)" \
	  $(BUILD)/11_route.odb $(BUILD)/11_route.spef constraints/shift.sdc flow/eco_shift.tcl flow/scripts/open.tcl -- \
	  env ECO_SPEF=$(BUILD)/11_route.spef \
	  $(call run_tcl,$(BUILD)/11_route.odb,$(BUILD)/11_route_shift_hold.txt,flow/eco_shift.tcl)

eco: eco_shift
	$(STAGE) eco $(BUILD)/12_eco.odb "$(call config_blocks,$(COMMON)|clock tree|hold|routing|detailed routing|eco)" \
	  $(BUILD)/11_route.odb $(BUILD)/11_route.spef $(BUILD)/11_route_shift_hold.txt $(SDC) flow/flow.sdc \
	  flow/eco.tcl flow/scripts/open.tcl flow/scripts/hold.tcl flow/scripts/mend_hold.tcl -- \
	  env ECO_SPEF=$(BUILD)/11_route.spef ECO_SHIFT_HOLD=$(BUILD)/11_route_shift_hold.txt \
	  $(call run_tcl,$(BUILD)/11_route.odb,$(BUILD)/12_eco.odb,flow/eco.tcl)

clock_trim: eco
	$(STAGE) clock_trim $(BUILD)/12_clock_trim.odb "$(call config_blocks,$(COMMON)|eco|clock tree|clock trim)" \
	  $(BUILD)/12_eco.odb $(BUILD)/eco.spef $(SDC) flow/clock_trim.tcl flow/scripts/open.tcl \
	  flow/scripts/eco_route.tcl flow/scripts/clock_trim_rules.tcl -- \
	  env ECO_SPEF=$(BUILD)/eco.spef \
	  $(call run_tcl,$(BUILD)/12_eco.odb,$(BUILD)/12_clock_trim.odb,flow/clock_trim.tcl) CORNERS=slow

eco_hold: clock_trim
	$(STAGE) eco_hold $(BUILD)/12_eco_hold.odb "$(call config_blocks,$(COMMON)|eco|eco hold)" \
	  $(BUILD)/12_clock_trim.odb $(BUILD)/12_clock_trim.spef $(SDC) flow/eco_hold.tcl flow/scripts/open.tcl \
	  flow/scripts/eco_route.tcl -- \
	  env ECO_SPEF=$(BUILD)/12_clock_trim.spef \
	  $(call run_tcl,$(BUILD)/12_clock_trim.odb,$(BUILD)/12_eco_hold.odb,flow/eco_hold.tcl) CORNERS=fast

final: eco_hold
	$(STAGE) final $(FINAL)/final.odb "$(call config_blocks,$(COMMON))" \
	  $(BUILD)/12_eco_hold.odb flow/final.tcl flow/scripts/open.tcl flow/scripts/wire_type.tcl -- \
	  $(call run_tcl,$(BUILD)/12_eco_hold.odb,$(FINAL)/final.odb,flow/final.tcl)
	cp $(BUILD)/1_2_yosys.v $(FINAL)/synth.v

gds: final
	$(STAGE) gds $(FINAL)/final.gds "$(call config_blocks,$(COMMON))" \
	  $(FINAL)/final.def flow/gds.tcl flow/scripts/gds.sh -- \
	  $(call run_tcl,$(FINAL)/final.def,$(FINAL)/final.gds,flow/gds.tcl)

VIEWS = $(FINAL)/views
VIEW_CORNERS = ss tt ff
VIEW_CORES = 3
VIEW = $(VIEWS)/$(DESIGN_NICKNAME)

# The hand-off SDC leaves out the port drivers, because write_timing_model counts the
# clock port's driver into every arc of the model. Each corner and mode gets a session of
# its own. With several corners loaded a view takes the slow clock-to-output at the fast
# corner too, and the shift SDC cannot replace port delays that the func SDC gave a
# reference pin.
views: gds
	$(STAGE) views_gds $(VIEW).gds "" $(FINAL)/final.gds -- cp $(FINAL)/final.gds $(VIEW).gds
	$(STAGE) views_netlist $(VIEW).v "" $(FINAL)/final.v -- cp $(FINAL)/final.v $(VIEW).v
	$(STAGE) views_spef $(VIEW)_ff.spef "$(VIEW_CORNERS)" $(FINAL)/final.spef -- \
	  sh -c 'for corner in $(VIEW_CORNERS); do cp $(FINAL)/final.spef $(VIEW)_$$corner.spef || exit 1; done'
	$(STAGE) views_sdc_func $(VIEW)_func.sdc "" constraints/func.sdc -- \
	  sh -c "grep -q '^set_driving_cell' constraints/func.sdc && sed '/^set_driving_cell/d' constraints/func.sdc >$(VIEW)_func.sdc"
	$(STAGE) views_sdc_shift $(VIEW)_shift.sdc "" constraints/shift.sdc -- \
	  sh -c "grep -q '^set_driving_cell' constraints/shift.sdc && sed '/^set_driving_cell/d' constraints/shift.sdc >$(VIEW)_shift.sdc"
	$(STAGE) views_lef $(VIEW).lef "$(call config_blocks,$(COMMON)|pins|global placement|views)" \
	  $(FINAL)/final.odb flow/views_lef.tcl flow/scripts/open.tcl flow/scripts/check_abstract.tcl -- \
	  $(call run_tcl,$(FINAL)/final.odb,$(VIEW).lef,flow/views_lef.tcl) NUM_CORES=$(VIEW_CORES)
	for corner in $(VIEW_CORNERS); do for mode in func shift; do \
	  $(STAGE) views_$${mode}_$$corner $(VIEW)_$${mode}_$$corner.lib "$(call config_blocks,$(COMMON)|views)" \
	    $(FINAL)/final.odb $(FINAL)/final.spef $(VIEW)_$$mode.sdc constraints/$$mode.sdc \
	    flow/views_timing.tcl flow/scripts/open.tcl -- \
	    $(call run_tcl,$(FINAL)/final.odb,$(VIEW)_$${mode}_$$corner.lib,flow/views_timing.tcl) \
	    NUM_CORES=$(VIEW_CORES) CORNERS=$$corner VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc || exit 1; \
	done; done
	grep -h '^slack' $(VIEWS)/timing/*.rpt

CHECK_DB ?= $(BUILD)/8_stitch.odb

check: report
	env STAGE_IN=$(CHECK_DB) SDC=$(SDC) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan RUN_LOG_NAME_STEM=check_floorplan

ci:
	scripts/run_ci

signoff:
	scripts/run_signoff

model:
	$(MAKE) -C model/murphi all

xcheck:
	bash tests/reset_xcheck/run.sh

clean_flow:
	rm -rf $(BUILD)
