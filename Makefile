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

.PHONY: all synth outline floorplan global_place place cts global_route route eco final eco1_src eco1_synth eco1_m7 eco1_trunk \
  eco1_diff eco1_patch eco1_place eco1 eco1_final eco1_except eco1_bench_release eco1_fixes_before early place_checks check_targets \
  test signoff measure scan_shift scan_shift_selftest scan_enable_proof scan_enable_proof_selftest handoff handoff_eco1 proof model xcheck \
  reset_probe xcheck_eco1 reset_probe_eco1 reset_probe_eco1_selftest clean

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
# rounds of repair on a routed database: $(1) the variant's results, $(2) its ORFS command, $(3) the
# database to start from, $(4) the netlist that the variant's finish takes, $(5) the round's script
define ECO_ROUNDS
mkdir -p $(1) && ln -sf $(abspath $(4)) $(1)/1_2_yosys.v && \
	   rm -rf $(1)/round* && from=$(abspath $(3)) && \
	   for round in 1 2 3; do \
	     suffix=\$$([ \$$round = 1 ] || echo _\$$round); \
	     $(2) ECO_SOURCE_DIR=\$$from run RUN_SCRIPT=$(CURDIR)/scripts/eco_parasitics.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco_parasitics\$$suffix || exit 1; \
	     $(2) ECO_SOURCE_DIR=\$$from ECO_ROUND=\$$round \
	       ECO_NEXT_ROUND_DIR=\$$([ \$$round = 3 ] || echo $(abspath $(1))/round\$$round) \
	       run RUN_SCRIPT=$(CURDIR)/$(5) RUN_LOG_NAME_STEM=5_4_eco\$$suffix && exit 0; \
	     test -f $(1)/round\$$round/5_route.odb || exit 1; \
	     from=$(abspath $(1))/round\$$round; \
	   done; exit 1
endef
eco: route
	$(STAGE) $(STAMPS)/eco $(ECO_RESULTS)/5_route.odb \
	  "$(call ECO_ROUNDS,$(ECO_RESULTS),$(ECO_ORFS),$(RESULTS),$(RESULTS)/1_2_yosys.v,flow/eco.tcl)" \
	  $(STAMPS)/route flow/config.mk flow/eco.tcl scripts/eco_parasitics.tcl scripts/eco_slew.tcl \
	  scripts/measure_common.tcl constraints/vcap_flow.sdc constraints/vcap_func.sdc

final: eco
	$(STAGE) $(STAMPS)/final $(ECO_RESULTS)/6_final.gds \
	  "$(ECO_ORFS) do-finish do-gds" \
	  $(STAMPS)/eco flow/config.mk

# ECO 1: a functional fix of the released database. eco/vcap_eco1.patch is applied to a copy of rtl/
# and tb/, the patched RTL is synthesized with the release's script, the registers whose next state
# changed are found by comparing the two netlists, the patch is proved against the patched netlist
# (scripts/eco1_netlist_diff.py), and the cones are copied into a copy of the released database, then
# placed, routed and repaired with no new wire on M7 and with the clock trunks' spacing kept
# (flow/eco_clearance.tcl)
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_FLOW = $(ECO1)/flow
ECO1_SYNTH = $(ECO1_FLOW)/results/asap7/vcap/base/1_2_yosys.v
ECO1_PATCH_RESULTS = $(BUILD)/results/asap7/vcap/eco1_patch
ECO1_RESULTS = $(BUILD)/results/asap7/vcap/eco1
ECO1_ORFS = $(ORFS) FLOW_VARIANT=eco1 ECO_KEEP_LAYERS=M7
# the released database that the ECO starts from
RELEASE_RESULTS ?= $(ECO_RESULTS)
RELEASE_STAMP ?= $(STAMPS)/final
LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(sort $(wildcard $(LIBERTY)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))

# eco/vcap_eco1.patch holds the configuration and closing-order change, eco/vcap_eco1_fixes.patch the
# port and count fixes on top of it with their bench phases. $(ECO1_FIRST_SRC) has the first alone,
# for the runs that show each fix's phase failing without it. Files whose content did not change stay
# in place, so that runs reading the copy can go on.
ECO1_FIRST_SRC = $(ECO1)/src_first
eco1_src:
	rm -rf $(ECO1_SRC).new $(ECO1_FIRST_SRC).new
	mkdir -p $(ECO1_SRC).new $(ECO1_SRC) $(ECO1_FIRST_SRC)
	cp -r rtl tb $(ECO1_SRC).new/
	patch -s -d $(ECO1_SRC).new -p1 < eco/vcap_eco1.patch
	cp -r $(ECO1_SRC).new $(ECO1_FIRST_SRC).new
	patch -s -E -d $(ECO1_SRC).new -p1 < eco/vcap_eco1_fixes.patch
	rsync -rc --delete $(ECO1_SRC).new/ $(ECO1_SRC)/
	rsync -rc --delete $(ECO1_FIRST_SRC).new/ $(ECO1_FIRST_SRC)/
	rm -rf $(ECO1_SRC).new $(ECO1_FIRST_SRC).new

eco1_synth: eco1_src
	$(STAGE) $(STAMPS)/eco1_synth $(ECO1_SYNTH) \
	  "$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	     WORK_HOME=$(abspath $(ECO1_FLOW)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	     OUTLINE_TCL=$(abspath $(OUTLINE_TCL)) VERILOG_FILES=\"\$$(ls $(abspath $(ECO1_SRC))/rtl/*.sv | sort | tr '\n' ' ')\" \
	     do-yosys-canonicalize do-yosys" \
	  $(ECO1_SRC)/rtl flow/synth.mk flow/synth_memories.tcl constraints/vcap_flow.sdc

eco1_diff: eco1_synth
	$(STAGE) $(STAMPS)/eco1_diff $(ECO1)/patch/patch.txt \
	  "mkdir -p $(ECO1)/patch && \
	   scripts/eco1_netlist_json.sh $(RESULTS)/1_2_yosys.v $(ECO1)/patch/release.json && \
	   scripts/eco1_netlist_json.sh $(ECO1_SYNTH) $(ECO1)/patch/patched.json && \
	   ODB=$(RELEASE_RESULTS)/6_final.odb OUT=$(ECO1)/patch/release_cells.txt \
	     $(OPENROAD) -no_init -exit scripts/eco1_db_cells.tcl > $(ECO1)/patch/release_cells.log 2>&1 && \
	   python3 scripts/eco1_netlist_diff.py $(ECO1)/patch/release.json $(ECO1)/patch/patched.json \
	     $(ECO1)/patch/release_cells.txt $(ECO1)/patch/patch.txt $(ECO1_LIBERTY) | tee $(ECO1)/patch/diff.log" \
	  $(STAMPS)/eco1_synth $(STAMPS)/synth $(RELEASE_STAMP) scripts/eco1_netlist_json.sh scripts/eco1_db_cells.tcl \
	  scripts/eco1_netlist_diff.py

eco1_patch: eco1_diff
	$(STAGE) $(STAMPS)/eco1_patch $(ECO1_PATCH_RESULTS)/5_4_eco1_patch-placed.odb \
	  "mkdir -p $(ECO1_PATCH_RESULTS) && rm -f $(ECO1_PATCH_RESULTS)/5_4_eco1_patch-placed.odb \
	     $(ECO1_PATCH_LOGS)/5_4_eco1_patch_route_*.log && \
	   $(ORFS) FLOW_VARIANT=eco1_patch ECO1_START_ODB=$(abspath $(RELEASE_RESULTS))/6_final.odb \
	     ECO1_PATCH=$(abspath $(ECO1))/patch/patch.txt \
	     run RUN_SCRIPT=$(CURDIR)/flow/eco1_patch.tcl RUN_LOG_NAME_STEM=5_4_eco1_patch" \
	  $(STAMPS)/eco1_diff flow/config.mk flow/eco1_patch.tcl flow/wire_shapes.tcl flow/eco_clearance.tcl

# the patch's routing, in sessions of their own (flow/eco1_patch_route.tcl). A retry database whose
# marker holds this stage's input key is routed on, also by a new make after a stop
ECO1_PATCH_LOGS = $(BUILD)/logs/asap7/vcap/eco1_patch
ECO1_ROUTE_INPUTS = $(STAMPS)/eco1_patch flow/config.mk flow/eco1_patch_route.tcl flow/eco1_no_access_pins.txt \
  flow/wire_shapes.tcl flow/eco_clearance.tcl
eco1_place: eco1_patch
	$(STAGE) $(STAMPS)/eco1_place $(ECO1_PATCH_RESULTS)/5_route.odb \
	  "key=\$$(cat $(ECO1_ROUTE_INPUTS) | sha256sum | cut -c1-64) && \
	   marker=$(ECO1_PATCH_RESULTS)/5_4_eco1_patch.retry && \
	   { [ \"\$$(cat \$$marker 2>/dev/null)\" = \"\$$key\" ] || rm -f \$$marker; } && \
	   rm -f $(ECO1_PATCH_RESULTS)/5_route.odb && \
	   first=\$$((\$$(ls $(ECO1_PATCH_LOGS)/5_4_eco1_patch_route_*.log 2>/dev/null | wc -l) + 1)) && \
	   for session in \$$(seq \$$first \$$((first + 5))); do \
	     rm -f $(ECO1_PATCH_RESULTS)/5_4_eco1_patch.next; \
	     $(ORFS) FLOW_VARIANT=eco1_patch ECO1_ROUTE_KEY=\$$key run RUN_SCRIPT=$(CURDIR)/flow/eco1_patch_route.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco1_patch_route_\$$session && break; \
	     test -f $(ECO1_PATCH_RESULTS)/5_4_eco1_patch.next || exit 1; \
	     test \$$session -lt \$$((first + 5)) || exit 1; \
	   done" \
	  $(ECO1_ROUTE_INPUTS)

eco1: eco1_place
	$(STAGE) $(STAMPS)/eco1 $(ECO1_RESULTS)/5_route.odb \
	  "$(call ECO_ROUNDS,$(ECO1_RESULTS),$(ECO1_ORFS),$(ECO1_PATCH_RESULTS),$(ECO1_SYNTH),flow/eco1_rounds.tcl)" \
	  $(STAMPS)/eco1_place flow/config.mk flow/eco.tcl flow/eco1_rounds.tcl flow/eco_clearance.tcl flow/wire_shapes.tcl \
	  scripts/eco_parasitics.tcl \
	  scripts/eco_slew.tcl scripts/measure_common.tcl constraints/vcap_flow.sdc constraints/vcap_func.sdc

# nets that the patch step's or the rounds' detailed routing took onto M7 are routed again in a session
# whose top routing layer is M6 from the start; the rounds' database is rewritten in place only when
# such nets exist, and the stage stops if a release net's M7 wiring changed
eco1_m7: eco1
	$(STAGE) $(STAMPS)/eco1_m7 $(ECO1_RESULTS)/5_route.odb \
	  "RELEASE_ODB=$(RELEASE_RESULTS)/6_final.odb ODB=$(ECO1_RESULTS)/5_route.odb REPORT=$(ECO1)/eco1_m7.rpt \
	     DRC=$(ECO1)/eco1_m7_drc.rpt MIN_LAYER=M2 TOP_LAYER=M6 \
	     $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/eco1_m7.tcl > $(ECO1)/eco1_m7.log 2>&1 || \
	   { tail -20 $(ECO1)/eco1_m7.log; exit 1; }; cat $(ECO1)/eco1_m7.rpt" \
	  $(STAMPS)/eco1 $(RELEASE_STAMP) flow/eco1_m7.tcl flow/wire_shapes.tcl flow/eco_clearance.tcl flow/route_state.tcl

# nets closer than the trunks' spacing to a clock trunk wire on M6 are routed again below M6, in a
# session of their own; the database is rewritten in place only when such nets exist
eco1_trunk: eco1_m7
	$(STAGE) $(STAMPS)/eco1_trunk $(ECO1_RESULTS)/5_route.odb \
	  "RELEASE_ODB=$(RELEASE_RESULTS)/6_final.odb ODB=$(ECO1_RESULTS)/5_route.odb REPORT=$(ECO1)/eco1_trunk.rpt DRC=$(ECO1)/eco1_trunk_drc.rpt \
	     MIN_LAYER=M2 TOP_LAYER=M6 \
	     $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/eco1_trunk.tcl > $(ECO1)/eco1_trunk.log 2>&1 || \
	   { tail -20 $(ECO1)/eco1_trunk.log; exit 1; }; cat $(ECO1)/eco1_trunk.rpt" \
	  $(STAMPS)/eco1_m7 $(RELEASE_STAMP) flow/eco1_trunk.tcl flow/wire_shapes.tcl flow/eco_clearance.tcl flow/route_state.tcl

eco1_final: eco1_trunk
	$(STAGE) $(STAMPS)/eco1_final $(ECO1_RESULTS)/6_final.gds \
	  "$(ECO1_ORFS) do-finish do-gds" \
	  $(STAMPS)/eco1_trunk flow/config.mk

# the frozen table's exceptions, from the released and the ECO database; signoff/vcap_eco1_swept.toml
# is the committed copy, which sign-off compares with this one ([[rebuilt]])
ECO1_EXCEPT = $(ECO1)/vcap_eco1_swept.toml
eco1_except:
	START=$(RELEASE_RESULTS)/6_final.odb FINAL=$(ECO1_RESULTS)/6_final.odb \
	  PATCH_REPORT=$(BUILD)/reports/asap7/vcap/eco1_patch/5_4_eco1_patch.rpt OUT=$(ECO1_EXCEPT) \
	  $(OPENROAD) -no_init -exit scripts/eco1_frozen_except.tcl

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
test: eco1_src
	mkdir -p $(BUILD)
	@$(SIGNOFF) run signoff/vcap.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test \
	  > $(BUILD)/signoff_test.log 2>&1 & function_job=$$!; \
	$(SIGNOFF) run signoff/vcap_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_test_eco1 \
	  > $(BUILD)/signoff_test_eco1.log 2>&1 & eco1_job=$$!; \
	failed=0; \
	$(MAKE) place_checks && \
	$(MAKE) early EARLY_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) check_targets EARLY_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) scan_shift SCAN_SHIFT_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) scan_enable_proof SCAN_SHIFT_ODB=$(RESULTS)/3_3_place_gp.odb && \
	$(MAKE) proof && \
	$(MAKE) reset_probe && \
	$(MAKE) reset_probe_eco1 && \
	$(MAKE) reset_probe_eco1_selftest && \
	$(MAKE) xcheck_eco1 || failed=1; \
	wait $$function_job || failed=1; \
	wait $$eco1_job || failed=1; \
	cat $(BUILD)/signoff_test.log $(BUILD)/signoff_test_eco1.log; \
	exit $$failed

# the targets that sign-off does not measure, on the final database with its extracted parasitics
MEASURE ?= $(BUILD)/measure
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
FINAL_SPEF ?= $(FINAL_ODB:.odb=.spef)
MEASURE_NETLIST ?= $(RESULTS)/1_2_yosys.v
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
	NETLIST=$(MEASURE_NETLIST) $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_synth.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_synth.log; \
	ODB=$(RESULTS)/3_place.odb $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_place.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_place.log; \
	ODB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/cell_count.tcl > $(MEASURE)/cells_final.log 2>&1 || failed=1; \
	tail -4 $(MEASURE)/cells_final.log; \
	exit $$failed

# shift through every scan chain of the final netlist, and the same on copies with one chain broken
SCAN_SHIFT_ODB ?= $(FINAL_ODB)
SCAN_SHIFT_BUILD ?= $(BUILD)/scan_shift
scan_shift:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(SCAN_SHIFT_BUILD) FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_THREADS=4 scripts/scan_shift.sh

# the hold false path to the scan data pins in func: every SE is 0 there, and SE at 0 ignores SI
scan_enable_proof:
	ODB=$(SCAN_SHIFT_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/scan_enable_proof.tcl

scan_enable_proof_selftest:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(BUILD)/scan_enable_proof_selftest FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) scripts/scan_enable_proof_selftest.sh

scan_shift_selftest:
	ODB=$(SCAN_SHIFT_ODB) BUILD=$(BUILD)/scan_shift_selftest FLOW_HOME=$(FLOW_HOME) SCAN_SHIFT_THREADS=4 \
	  scripts/scan_shift/selftest.sh

# every check runs even when an earlier one fails, and the target fails at the end with the list. The
# release's sign-off run and its project scripts go beside the ECO's flow, and each configuration gets
# every project script
ECO1_CHECKS = FINAL_ODB=$(ECO1_RESULTS)/6_final.odb MEASURE=$(BUILD)/measure_eco1 MEASURE_NETLIST=$(ECO1_SYNTH) \
  SCAN_SHIFT_BUILD=$(BUILD)/scan_shift_eco1
RELEASE_FAILED = $(BUILD)/signoff_release.failed
signoff: final
	@rm -f $(RELEASE_FAILED); touch $(RELEASE_FAILED); \
	{ $(SIGNOFF) run signoff/vcap.toml > $(BUILD)/signoff_release.log 2>&1 || echo signoff >> $(RELEASE_FAILED); \
	  $(MAKE) check_targets EARLY_ODB=$(RESULTS)/3_place.odb || echo check_targets >> $(RELEASE_FAILED); \
	  for check in measure scan_shift scan_enable_proof xcheck reset_probe; do \
	    $(MAKE) $$check || echo $$check >> $(RELEASE_FAILED); \
	  done; } > $(BUILD)/signoff_release_checks.log 2>&1 & release_job=$$!; \
	failed=""; \
	$(MAKE) eco1_final || failed="$$failed eco1_final"; \
	$(MAKE) eco1_except || failed="$$failed eco1_except"; \
	$(SIGNOFF) run signoff/vcap_eco1.toml || failed="$$failed signoff_eco1"; \
	for check in measure scan_shift scan_enable_proof; do \
	  $(MAKE) $$check $(ECO1_CHECKS) || failed="$$failed $$check(eco1)"; \
	done; \
	for check in xcheck_eco1 reset_probe_eco1 reset_probe_eco1_selftest eco1_fixes_before; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$release_job; \
	tail -40 $(BUILD)/signoff_release.log; \
	cat $(BUILD)/signoff_release_checks.log; \
	failed="$$failed $$(tr '\n' ' ' < $(RELEASE_FAILED))"; failed=$$(echo $$failed); \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# views for chip integration from the final database, each read back by the tool that takes it
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RESULTS ?= $(ECO_RESULTS)
handoff:
	HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_OUT=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) HANDOFF_JOBS=2 \
	  scripts/handoff.sh

# the views of release 1.3 from the ECO database; its abstract is compared with release 1.2's
RELEASE_HANDOFF ?= $(BUILD)/handoff
handoff_eco1:
	$(MAKE) handoff HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF=$(BUILD)/handoff_eco1
	@if cmp -s $(RELEASE_HANDOFF)/views/vcap.lef $(BUILD)/handoff_eco1/views/vcap.lef; then \
	  echo "handoff_eco1: the LEF equals release 1.2's"; \
	else \
	  diff $(RELEASE_HANDOFF)/views/vcap.lef $(BUILD)/handoff_eco1/views/vcap.lef | head -40; \
	  echo "handoff_eco1: the LEF differs from release 1.2's"; exit 1; \
	fi

# surviving mutants: vcap_sram_link's read_bank enable against the unit as built, at the cycles in
# which its users sample the read data; and the packer's packet register loaded on the wrong cycle,
# which no run can see while the encoder's packet field holds for the two cycles after a packet item
proof:
	rm -rf $(BUILD)/proof
	mkdir -p $(BUILD)/proof
	cd tests/formal && sby -f --prefix $(abspath $(BUILD))/proof/sram_link sram_link_read_bank.sby
	cd tests/formal && sby -f --prefix $(abspath $(BUILD))/proof/packet_hold packet_hold.sby
	@# the same proof with the predictor's item gap cut from 7 to 5 cycles must fail
	@narrow=$(abspath $(BUILD))/proof/narrow_gap; mkdir -p $$narrow; \
	sed "s/ITEM_GAP = 3'd7;/ITEM_GAP = 3'd5;/" rtl/vcap_predict.sv > $$narrow/vcap_predict.sv; \
	grep -q "ITEM_GAP = 3'd5;" $$narrow/vcap_predict.sv || { echo "proof: ITEM_GAP not found"; exit 1; }; \
	sed -e "s|^\.\./\.\./rtl/vcap_predict.sv|$$narrow/vcap_predict.sv|" -e "s|^\.\./\.\./|$(CURDIR)/|" \
	  -e "s|^packet_hold|$(CURDIR)/tests/formal/packet_hold|" tests/formal/packet_hold.sby > $$narrow/packet_hold.sby; \
	if sby -f --prefix $$narrow/run $$narrow/packet_hold.sby > $$narrow/sby.log 2>&1; then \
	  echo "proof: packet_hold passed with an item gap of 5 cycles"; exit 1; fi; \
	grep -q "DONE (FAIL" $$narrow/sby.log || { echo "proof: packet_hold with an item gap of 5 ended without a verdict"; exit 1; }; \
	echo "proof: packet_hold fails with an item gap of 5 cycles, as it must"

model:
	python3 model/test_model.py

xcheck:
	scripts/xcheck.sh

xcheck_eco1: eco1_src
	XCHECK_SOURCE=$(ECO1_SRC) XCHECK_BUILD=$(abspath $(ECO1))/xcheck scripts/xcheck.sh

# the reset handshake counts on the RTL, from a probe bound into vcap_clock_reset during test=resets
reset_probe:
	BUILD=$(BUILD)/reset_probe scripts/reset_probe.sh

# the patched RTL with the patched handshake probe and the FIFO pointer probe
reset_probe_eco1: eco1_src
	BUILD=$(ECO1)/reset_probe DESIGN=eco/design.json PROBE=$(ECO1_SRC)/tb/vcap_reset_probe.sv \
	  FIFO_PROBE=$(ECO1_SRC)/tb/vcap_fifo_probe.sv scripts/reset_probe.sh

# the phases of the reset run that ECO 1 added, each alone, with release 1.2's RTL and the patched bench;
# on release 1.2 the first five fail (the last passes there too) and the target lists their lines
ECO1_PHASES = "core reset during a write" "core reset after a CTRL header" "core reset with CTRL data buffered" \
  "core reset during a sink read" "core reset during a held sink read" "core reset during a core read"
eco1_bench_release: eco1_src
	@mkdir -p $(ECO1)/bench_release; \
	python3 -c 'import json, sys; d = json.load(open("eco/design.json")); \
	  d["files"] = [f.replace("$(ECO1_SRC)/rtl/", "rtl/") for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=1)' $(ECO1)/bench_release/design.json; \
	BUILD=$(ECO1)/bench_release DESIGN=$(ECO1)/bench_release/design.json scripts/reset_probe.sh \
	  > $(ECO1)/bench_release/reset_probe.log 2>&1; \
	test -x $(ECO1)/bench_release/obj/bench || { echo "eco1_bench_release: no bench built, see $(ECO1)/bench_release"; exit 1; }; \
	period=$$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("eco/design.json"))["clocks"] if c["port"] == "core_clk"][0])'); \
	failed=0; \
	for phase in $(ECO1_PHASES); do \
	  timeout 300 $(ECO1)/bench_release/obj/bench +verilator+seed+1 +test=resets +period_ns=$$period "+phase=$$phase" \
	    > "$(ECO1)/bench_release/$$phase.log" 2>&1; \
	  if grep -q '^BENCH FAIL' "$(ECO1)/bench_release/$$phase.log"; then verdict=fails; failed=$$((failed + 1)); \
	  elif grep -q '^BENCH PASS' "$(ECO1)/bench_release/$$phase.log"; then verdict=passes; \
	  else verdict="ends without a verdict"; failed=99; fi; \
	  echo "release 1.2, phase \"$$phase\": $$verdict"; \
	  grep '^BENCH FAIL' "$(ECO1)/bench_release/$$phase.log" | head -3; \
	done; \
	[ $$failed = 5 ] || { echo "eco1_bench_release: expected five failing phases on release 1.2"; exit 1; }

# each fix's bench phase alone, and the count probe, on ECO 1's RTL without eco/vcap_eco1_fixes.patch:
# every one must fail there
ECO1_FIX_PHASES = "replay:write address after data" "packets:InfoFrame three cycles ahead" \
  "packets:InfoFrame ninth word with the vid_vs rise" \
  "packets:InfoFrame late into the next frame" "packets:packet counts after a reset" \
  "packets:core reset during InfoFrames" "config:short reset pulses" \
  "replay:output frames shorter than their answer" "replay:output frames shorter than their answer, stop and restart"
ECO1_COUNTS = write_errors read_errors lost_pixels pkt_overflow pkt_late pkt_malformed
eco1_fixes_before: eco1_src
	@out=$(ECO1)/fixes_before; mkdir -p $$out; \
	python3 -c 'import json, sys; d = json.load(open("eco/design.json")); \
	  d["files"] = [f.replace("$(ECO1_SRC)/rtl/", "$(ECO1_FIRST_SRC)/rtl/") for f in d["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=1)' $$out/design.json; \
	BUILD=$$out DESIGN=$$out/design.json PROBE=$(ECO1_SRC)/tb/vcap_reset_probe.sv \
	  FIFO_PROBE=$(ECO1_SRC)/tb/vcap_fifo_probe.sv scripts/reset_probe.sh > $$out/reset_probe.log 2>&1; \
	test -x $$out/obj/bench || { echo "eco1_fixes_before: no bench built, see $$out"; exit 1; }; \
	period=$$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("eco/design.json"))["clocks"] if c["port"] == "core_clk"][0])'); \
	passed=0; \
	for entry in $(ECO1_FIX_PHASES); do \
	  run=$${entry%%:*}; phase=$${entry#*:}; \
	  timeout 300 $$out/obj/bench +verilator+seed+1 +test=$$run +period_ns=$$period "+phase=$$phase" \
	    > "$$out/$$phase.log" 2>&1; \
	  if grep -q '^BENCH FAIL' "$$out/$$phase.log"; then verdict=fails; \
	  elif grep -q '^BENCH PASS' "$$out/$$phase.log"; then verdict=passes; passed=1; \
	  else verdict="ends without a verdict"; passed=1; fi; \
	  echo "without the fixes, $$run phase \"$$phase\": $$verdict"; \
	  grep '^BENCH FAIL' "$$out/$$phase.log" | head -1 | cut -c1-240; \
	done; \
	for count in $(ECO1_COUNTS); do \
	  if grep -q "^RESET PROBE FAIL $$count in the configuration unit" $$out/reset_probe.log; then \
	    echo "without the fixes, count probe on $$count: fails"; \
	  else echo "without the fixes, count probe on $$count: no failure, see $$out/reset_probe.log"; passed=1; fi; \
	done; \
	grep "^RESET PROBE FAIL" $$out/reset_probe.log | head -2 | cut -c1-240; \
	[ $$passed = 0 ] || { echo "eco1_fixes_before: a check did not fail without the fixes"; exit 1; }; \
	echo "eco1_fixes_before: PASS (every phase and the count probe fail without the fixes)"

# the FIFO pointer probe fails on release 1.2's RTL: the read sides of the configuration FIFOs (core
# and sink reset) and of u_read_staging (mem reset) see the write pointer move back, and
# u_ingress_fifo's write side is reset with its read side open (vid reset)
reset_probe_eco1_selftest: eco1_src
	@log=$(ECO1)/reset_probe_release.log; mkdir -p $(ECO1); \
	BUILD=$(ECO1)/reset_probe_release FIFO_PROBE=$(ECO1_SRC)/tb/vcap_fifo_probe.sv scripts/reset_probe.sh > $$log 2>&1; \
	status=$$?; grep '^RESET PROBE F' $$log; \
	if [ $$status = 0 ]; then echo "reset_probe_eco1_selftest: the probe passed release 1.2's RTL"; exit 1; fi; \
	for fifo in u_config_request u_config_response u_read_staging; do \
	  grep -q "^RESET PROBE FAIL .*$$fifo: write_gray_synced went from" $$log || \
	    { echo "reset_probe_eco1_selftest: no read-side failure at $$fifo, see $$log"; exit 1; }; \
	done; \
	grep -q "^RESET PROBE FAIL .*u_ingress_fifo: a write reset took the write pointer" $$log || \
	  { echo "reset_probe_eco1_selftest: no write reset with the read side open at u_ingress_fifo, see $$log"; exit 1; }; \
	echo "reset_probe_eco1_selftest: PASS (the probe fails on release 1.2's RTL)"

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)
