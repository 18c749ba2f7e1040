SHELL := /bin/bash
BUILD ?= build/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
# the project scripts that openroad runs read it from the environment
export FLOW_HOME
OPENROAD ?= openroad
SIGNOFF ?= signoff

RESULTS = $(BUILD)/results/asap7/vcap/base
STAMPS = $(BUILD)/stamps
OUTLINE_TCL ?= flow/outline.tcl
EARLY_ODB ?= $(RESULTS)/3_place.odb

# the platform's list without SDF*, so that repair can size the scan flops, and DFFHQx4, which has no scan
# twin (the platform overwrites a list set in config.mk)
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
  OUTLINE_TCL=$(abspath $(OUTLINE_TCL))
STAGE = STAGE_SETTINGS="$(DONT_USE) $(VERILOG_FILES)" scripts/stage.sh

.PHONY: all synth outline floorplan global_place place cts global_route route eco final early place_checks check_targets \
  test signoff measure scan_shift scan_shift_selftest scan_enable_proof scan_enable_proof_selftest handoff proof model xcheck \
  reset_probe clean

all: final

# flow stages, each redone when the content of its inputs changes
synth:
	$(STAGE) $(STAMPS)/synth $(RESULTS)/1_synth.odb \
	  "$(ORFS) do-yosys-canonicalize do-yosys do-1_synth" \
	  $(or $(VERILOG_FILES),rtl) flow/synth.mk flow/synth_memories.tcl constraints/vcap_flow.sdc

outline: synth
	@if [ -f $(OUTLINE_TCL) ]; then \
	  echo "$(OUTLINE_TCL) is fixed; remove it to size the outline again"; \
	else \
	  SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE_TCL=$(OUTLINE_TCL) $(OPENROAD) -no_init -exit flow/floorplan.tcl; \
	fi

floorplan: outline
	$(STAGE) $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb \
	  "$(ORFS) do-floorplan" \
	  $(STAMPS)/synth $(OUTLINE_TCL) flow/config.mk flow/scan_replace.tcl flow/macros.tcl flow/pdn.tcl

global_place: floorplan
	$(STAGE) $(STAMPS)/global_place $(RESULTS)/3_3_place_gp.odb \
	  "$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	  $(STAMPS)/floorplan flow/config.mk flow/clock_cells.tcl flow/pins.tcl flow/scan_stitch.tcl

place: global_place
	$(STAGE) $(STAMPS)/place $(RESULTS)/3_place.odb \
	  "$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(STAMPS)/global_place flow/config.mk

cts: place
	$(STAGE) $(STAMPS)/cts $(RESULTS)/4_cts.odb \
	  "$(ORFS) do-cts" \
	  $(STAMPS)/place flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl constraints/vcap_flow.sdc

global_route: cts
	$(STAGE) $(STAMPS)/global_route $(RESULTS)/5_1_grt.odb \
	  "$(ORFS) do-5_1_grt" \
	  $(STAMPS)/cts flow/config.mk

route: global_route
	$(STAGE) $(STAMPS)/route $(RESULTS)/5_route.odb \
	  "$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(STAMPS)/global_route flow/config.mk

# the last timing misses are repaired on the routed database, with its own extraction, in a flow
# variant of its own; the final report and the GDS are made from that variant. A round that leaves
# only timing or transition misses after rerouting hands its result to the next one, up to three.
ECO_RESULTS = $(BUILD)/results/asap7/vcap/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
eco: route
	$(STAGE) $(STAMPS)/eco $(ECO_RESULTS)/5_route.odb \
	  "mkdir -p $(ECO_RESULTS) && ln -sf $(abspath $(RESULTS))/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v && \
	   rm -rf $(ECO_RESULTS)/round* && from=$(abspath $(RESULTS)) && \
	   for round in 1 2 3; do \
	     suffix=\$$([ \$$round = 1 ] || echo _\$$round); \
	     $(ECO_ORFS) ECO_SOURCE_DIR=\$$from run RUN_SCRIPT=$(CURDIR)/scripts/eco_parasitics.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco_parasitics\$$suffix || exit 1; \
	     $(ECO_ORFS) ECO_SOURCE_DIR=\$$from ECO_ROUND=\$$round \
	       ECO_NEXT_ROUND_DIR=\$$([ \$$round = 3 ] || echo $(abspath $(ECO_RESULTS))/round\$$round) \
	       run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco\$$suffix && exit 0; \
	     test -f $(ECO_RESULTS)/round\$$round/5_route.odb || exit 1; \
	     from=$(abspath $(ECO_RESULTS))/round\$$round; \
	   done; exit 1" \
	  $(STAMPS)/route flow/config.mk flow/eco.tcl scripts/eco_parasitics.tcl scripts/eco_slew.tcl \
	  scripts/measure_common.tcl constraints/vcap_flow.sdc constraints/vcap_func.sdc

final: eco
	$(STAGE) $(STAMPS)/final $(ECO_RESULTS)/6_final.gds \
	  "$(ECO_ORFS) do-finish do-gds" \
	  $(STAMPS)/eco flow/config.mk

# checks on the placed design
place_checks: global_place
	@for mode in func shift flow; do \
	  PLACED_ODB=$(RESULTS)/3_3_place_gp.odb MODE_SDC=constraints/vcap_$$mode.sdc \
	    $(OPENROAD) -no_init -exit flow/placed_checks.tcl > $(BUILD)/placed_checks_$$mode.log 2>&1 & \
	done; \
	failed=0; \
	for job in 1 2 3; do wait -n || failed=1; done; \
	for mode in func shift flow; do \
	  log=$(BUILD)/placed_checks_$$mode.log; \
	  if [ $$failed = 1 ] || grep -E "not found|^Warning: There (is|are)|ERROR" $$log; then failed=1; echo "$$mode: see $$log"; fi; \
	  tail -1 $$log; \
	done; \
	exit $$failed

check_targets:
	PLACED_ODB=$(EARLY_ODB) FLOW_CONFIG=flow/config.mk $(OPENROAD) -no_init -exit scripts/check_targets.tcl

early:
	$(SIGNOFF) run signoff/vcap.toml --early $(EARLY_ODB)

# the landing test: the function groups run beside the flow to global placement
test:
	mkdir -p $(BUILD)
	@$(SIGNOFF) run signoff/vcap.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test \
	  > $(BUILD)/signoff_test.log 2>&1 & function_job=$$!; \
	failed=0; \
	$(MAKE) place_checks && \
	$(MAKE) early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) check_targets EARLY_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) scan_shift SCAN_SHIFT_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) scan_enable_proof SCAN_SHIFT_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) proof && \
	$(MAKE) reset_probe || failed=1; \
	wait $$function_job || failed=1; \
	cat $(BUILD)/signoff_test.log; \
	exit $$failed

# the targets that sign-off does not measure, on the final database with its extracted parasitics
MEASURE = $(BUILD)/measure
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_SPEF = $(ECO_RESULTS)/6_final.spef
measure:
	mkdir -p $(MEASURE)
	@failed=0; \
	for corner in SS TT FF; do \
	  env CORNER=$$corner ODB=$(FINAL_ODB) SPEF_$$corner=$(FINAL_SPEF) CSV=$(MEASURE)/clock_$$corner.csv THREADS=4 \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(MEASURE)/clock_$$corner.log 2>&1 || failed=1; \
	  tail -12 $(MEASURE)/clock_$$corner.log; \
	done; \
	ODB=$(FINAL_ODB) THREADS=4 $(OPENROAD) -no_init -exit scripts/hold_share.tcl > $(MEASURE)/hold_share.log 2>&1 || failed=1; \
	tail -10 $(MEASURE)/hold_share.log; \
	ODB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(MEASURE)/vt_share.log 2>&1 || failed=1; \
	tail -6 $(MEASURE)/vt_share.log; \
	NETLIST=$(RESULTS)/1_2_yosys.v $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_synth.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_synth.log; \
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_place.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_place.log; \
	ODB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_final.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_final.log; \
	exit $$failed

# shift through every scan chain of the final netlist, and the same on copies with one chain broken
SCAN_SHIFT_ODB ?= $(FINAL_ODB)
scan_shift:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(BUILD)/scan_shift FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_THREADS=4 scripts/scan_shift.sh

# the hold false path to the scan data pins in func: every SE is 0 there, and SE at 0 ignores SI
scan_enable_proof:
	ODB=$(SCAN_SHIFT_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/scan_enable_proof.tcl

scan_enable_proof_selftest:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(BUILD)/scan_enable_proof_selftest FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) scripts/scan_enable_proof_selftest.sh

scan_shift_selftest:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(BUILD)/scan_shift_selftest FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_THREADS=4 \
	  scripts/scan_shift/selftest.sh

# every check runs even when an earlier one fails, and the target fails at the end with the list
signoff: final
	@failed=""; \
	$(SIGNOFF) run signoff/vcap.toml || failed="$$failed signoff"; \
	$(MAKE) check_targets EARLY_ODB=$(RESULTS)/3_place.odb || failed="$$failed check_targets"; \
	for check in measure scan_shift scan_enable_proof xcheck reset_probe; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# views for chip integration from the final database, each read back by the tool that takes it
HANDOFF = $(BUILD)/handoff
handoff:
	HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) HANDOFF_JOBS=2 \
	  scripts/handoff.sh

# the one surviving mutant (vcap_sram_link, read_bank enable) against the unit as built, at the
# cycles in which its users sample the read data
proof:
	rm -rf $(BUILD)/proof
	mkdir -p $(BUILD)/proof
	cd tests/formal && sby -f --prefix $(abspath $(BUILD))/proof/sram_link sram_link_read_bank.sby

model:
	python3 model/test_model.py

xcheck:
	scripts/xcheck.sh

# the reset handshake counts on the RTL, from a probe bound into vcap_clock_reset during test=resets
reset_probe:
	BUILD=$(BUILD)/reset_probe scripts/reset_probe.sh

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)
