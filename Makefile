LEVELS := ire_slice ire_project ire_top
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

.PHONY: test ci-check a1-designs model-test cases bench function xcheck xcheck-bad ci-flow early check-floorplan \
        check-floorplan-bad synth place abstracts trials pictures clean scan-check scan-demo scan-check-bad \
        flat-timing flat-timing-a1 scan-check-a1 targets targets-bad signoff

# CI ENTRY
# The sign-off function checks and the synthesis of every level run side by
# side (12 + 3 threads), then the slice's floorplan and global placement
# (8 threads) beside the early checks of the other two levels, then the
# checks on the slice.
test: ci-check model-test bench xcheck xcheck-bad a1-designs a1-recipe a1-recipe-bad
	$(MAKE) --no-print-directory -O -j4 function ci-netlist-ire_slice ci-netlist-ire_project ci-netlist-ire_top
	$(MAKE) --no-print-directory -O -j3 ci-flow early-ire_project early-ire_top
	$(MAKE) --no-print-directory early-ire_slice check-floorplan check-floorplan-bad scan-demo scan-check-bad
	@echo "make test: every step passed"

ci-check:
	scripts/ci_tools.sh

# The A1 design descriptions and sign-off configurations are generated from
# the A0 ones and the A1 patches; this fails if a committed copy is stale.
a1-designs:
	$(PYTHON) scripts/a1_designs.py --check

# MODEL AND CASES
model-test:
	$(PYTHON) -m unittest -v model.test_model

cases:
	$(PYTHON) model/gen_cases.py

# TESTBENCH AND SIGN-OFF FUNCTION CHECKS
bench:
	scripts/bench.sh

function:
	scripts/signoff_function.sh $(LEVELS)

# FOUR-STATE RESET CHECK
# It must also fail on a copy of the RTL whose result counter has no reset.
xcheck:
	scripts/xcheck.sh

xcheck-bad:
	rm -rf build/xcheck_bad/rtl && mkdir -p build/xcheck_bad && cp -r rtl build/xcheck_bad/rtl
	sed -i "/count          <= 2'd0;/d" build/xcheck_bad/rtl/ire_result_buffer.sv
	@if grep -q "count          <= 2'd0;" build/xcheck_bad/rtl/ire_result_buffer.sv; then \
	  echo "FAIL the bad copy still resets the result counter"; exit 1; fi
	@if XCHECK_OUT=build/xcheck_bad/out scripts/xcheck.sh build/xcheck_bad/rtl > build/xcheck_bad/log 2>&1; then \
	  cat build/xcheck_bad/log; echo "FAIL the four-state check passed a counter without reset"; exit 1; \
	else \
	  head -n 3 build/xcheck_bad/log; echo "PASS the four-state check fails a counter without reset"; \
	fi

# IMPLEMENTATION
# The slice runs to its full netlist, which its floorplan needs. The project
# and the top stop at the netlist that the early checks read.
ci-netlist-ire_slice:
	scripts/flow.sh ire_slice synth

ci-netlist-%:
	scripts/flow.sh --ci $* synth

ci-flow:
	scripts/flow.sh --ci ire_slice place

early:
	scripts/signoff_early.sh $(LEVELS)

early-%:
	scripts/signoff_early.sh $*

check-floorplan:
	scripts/check_floorplan.sh ire_slice

# The floorplan check must fail on a configuration that breaks the plan.
check-floorplan-bad:
	@if scripts/check_floorplan.sh ire_slice "" tests/floorplan/bad_slice.mk > build/check_floorplan_bad.log 2>&1; then \
	  cat build/check_floorplan_bad.log; echo "FAIL the floorplan check passed a bad configuration"; exit 1; \
	else \
	  grep -E '^FAIL' build/check_floorplan_bad.log; echo "PASS the floorplan check fails a bad configuration"; \
	fi

# SIGN-OFF
# Every level of A0 from its RTL to GDS, the partitions' routed views, the
# whole sign-off run of each level, the project's own checks, and revision
# A1 of every level by its ECO with its sign-off run. The slice and the
# project build side by side, each level's run starts once its layout
# exists, the top starts once both partitions' layouts exist, the
# partitions' A1 is made while the top builds, and the top's A1 is made as
# soon as the top's A0 and the partitions' A1 databases exist. Every step runs, the wall time
# of each is written to build/signoff/times.log, and the target fails at the
# end if any failed.
signoff:
	scripts/signoff_all.sh

# SCAN
# The shift simulation flushes every chain of a level's routed netlist. The
# top's chains run through the partitions' netlists.
final_netlist = build/flow/$(1)/results/asap7/$(1)/base/6_final.v

scan-check:
	$(PYTHON) scripts/scan_check.py ire_slice $(call final_netlist,ire_slice)
	$(PYTHON) scripts/scan_check.py ire_project $(call final_netlist,ire_project)
	$(PYTHON) scripts/scan_check.py ire_top $(call final_netlist,ire_top) $(call final_netlist,ire_slice) \
	  $(call final_netlist,ire_project)

a1_netlist = build/flow/$(1)/results/asap7/$(1)/a1/6_final.v

# Every level runs, whichever fails first.
scan-check-a1:
	status=0; \
	$(PYTHON) scripts/scan_check.py ire_slice $(call a1_netlist,ire_slice) || status=1; \
	$(PYTHON) scripts/scan_check.py ire_project $(call a1_netlist,ire_project) || status=1; \
	$(PYTHON) scripts/scan_check.py ire_top $(call a1_netlist,ire_top) $(call a1_netlist,ire_slice) \
	  $(call a1_netlist,ire_project) || status=1; \
	exit $$status

# A small stitched netlist with two levels, and copies of it with a cut
# chain and a flop outside shift mode, which the check must fail.
scan-demo:
	$(PYTHON) scripts/scan_check.py demo_top tests/scan/demo_top.v tests/scan/demo_part.v --rtl rtl --rtl tests/scan/rtl

scan-check-bad:
	tb/scan/scan_check_bad.sh demo_top tests/scan/demo_top.v tests/scan/demo_part.v -- --rtl rtl --rtl tests/scan/rtl

# FLAT TIMING AND TARGETS
# Both read the sign-off runs' netlists, parasitics and reports.
flat-timing:
	status=0; \
	scripts/flat_timing.sh || status=1; \
	scripts/flat_timing.sh --mode shift --out build/flat_timing_shift || status=1; \
	exit $$status

# Revision A1 of the whole engine, from the A1 sign-off runs, with the top's
# A1 constraints on top of A0's.
flat-timing-a1:
	status=0; \
	export FLAT_TOP_DIR=build/signoff/ire_top_a1 FLAT_SLICE_DIR=build/signoff/ire_slice_a1 \
	  FLAT_PROJECT_DIR=build/signoff/ire_project_a1 FLAT_SDC="constraints/ire_top.sdc constraints/ire_top_a1.sdc"; \
	scripts/flat_timing.sh --out build/flat_timing_a1 || status=1; \
	scripts/flat_timing.sh --mode shift --out build/flat_timing_a1_shift || status=1; \
	exit $$status

targets:
	scripts/targets.py

# The targets check must fail on a copy of the slice's placed figures with
# every cell in SLVT and ten spare groups renamed.
targets-bad:
	scripts/targets.py --stage place --level ire_slice --out build/targets/place > /dev/null || true
	mkdir -p build/targets/bad
	sed -e 's/_ASAP7_75t_R"/_ASAP7_75t_SL"/g' -e 's/"spare_1\([0-9]\)_/"unused_1\1_/g' \
	  build/targets/place/dumps/ire_slice.place.json > build/targets/bad/ire_slice.place.json
	@if scripts/targets.py --stage place --level ire_slice --dumps build/targets/bad --out build/targets/bad > build/targets/bad.log 2>&1; then \
	  cat build/targets/bad.log; echo "FAIL the targets check passed SLVT cells and missing spares"; exit 1; \
	else \
	  grep -E 'FAIL' build/targets/bad.log; echo "PASS the targets check fails SLVT cells and missing spares"; \
	fi

# REVISION A1 BENCH
# The patches of eco/a1 applied to copies of the A0 files under build/a1,
# and every test run on them. bench-a1-a0 runs the A1 testbench on the A0
# RTL and passes only if the A1 tests fail and all others pass.
.PHONY: bench-a1 bench-a1-a0

bench-a1:
	scripts/bench_a1.sh

bench-a1-a0:
	scripts/bench_a1.sh --rtl a0

# REVISION A1 SPARES
# Maps the two metal-only changes of A1 to the spare cells of each level's
# routed database. A missing net, a missing spare or a spare flop on the
# wrong clock fails the target.
.PHONY: a1-map
a1-map:
	mkdir -p build/a1_map
	status=0; \
	for level in $(LEVELS); do \
	  odb=build/flow/$$level/results/asap7/$$level/base/6_final.odb; \
	  if [ ! -f $$odb ]; then echo "FAIL $$level: no routed database $$odb"; status=1; continue; fi; \
	  rm -f build/a1_map/$$level.txt; \
	  A1_MAP_ODB=$$odb A1_MAP_REPORT=build/a1_map/$$level.txt \
	    openroad -no_init -no_splash -exit -threads 2 flow/scripts/a1_map.tcl > build/a1_map/$$level.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " build/a1_map/$$level.txt || { tail -n 5 build/a1_map/$$level.log; status=1; }; \
	done; \
	exit $$status

# REVISION A1 RECIPE
# The project's A1 gates as eco_a1.tcl wires them, on the spare kinds that
# a1_map.tcl gives their functions, with the cells' Liberty functions, in
# all 512 cases against the saturation flag of the specification. The
# clamp condition may enter at most two gates before the flag's D.
.PHONY: a1-recipe a1-recipe-bad

a1-recipe:
	$(PYTHON) scripts/a1_recipe.py

# It must fail on a copy of the recipe whose final AOI22 reads the enable in
# place of the hold on B1.
a1-recipe-bad:
	rm -rf build/a1_recipe_bad && mkdir -p build/a1_recipe_bad
	sed '/^      {sticky_flag 0 /s/B1 eco:no_flag_hold/B1 eco:no_saturation_enable/' \
	  flow/scripts/eco_a1.tcl > build/a1_recipe_bad/eco_a1.tcl
	@if cmp -s flow/scripts/eco_a1.tcl build/a1_recipe_bad/eco_a1.tcl; then \
	  echo "FAIL the bad copy still reads the hold on B1 of the final AOI22"; exit 1; fi
	@if $(PYTHON) scripts/a1_recipe.py --recipe build/a1_recipe_bad/eco_a1.tcl > build/a1_recipe_bad/log 2>&1; then \
	  cat build/a1_recipe_bad/log; echo "FAIL the recipe check passed a wrong final AOI22"; exit 1; \
	elif ! grep -q '^MISMATCH ' build/a1_recipe_bad/log; then \
	  cat build/a1_recipe_bad/log; echo "FAIL the recipe check failed, but not on a mismatch"; exit 1; \
	else \
	  grep -m 3 '^MISMATCH ' build/a1_recipe_bad/log; grep '^FAIL ' build/a1_recipe_bad/log; \
	  echo "PASS the recipe check fails a wrong final AOI22"; \
	fi

# REVISION A1 ECO
# Each level's A1 database from A0's routed one (scripts/eco_a1.sh), written
# beside A0's results as the flow variant a1. The top comes last, since it is
# made on the partitions' A1.
.PHONY: eco-a1
eco-a1:
	scripts/eco_a1.sh ire_slice
	scripts/eco_a1.sh ire_project
	scripts/eco_a1.sh ire_top

# REVISION A1 XOR
# A1 changes A0 in V1 and above only. The XOR of each level's two GDS files
# fails on any change at or below M1 and lists the layers above it that
# differ; XOR_A0_<level> and XOR_A1_<level> name other files.
.PHONY: xor xor-bad

XOR_LEVELS ?= $(LEVELS)
xor_a0 = $(or $(XOR_A0_$(1)),build/flow/$(1)/results/asap7/$(1)/base/6_final.gds)
xor_a1 = $(or $(XOR_A1_$(1)),build/flow/$(1)/results/asap7/$(1)/a1/6_final.gds)

xor:
	mkdir -p build/xor
	@status=0; \
	$(foreach level,$(XOR_LEVELS), \
	  $(PYTHON_EXE) scripts/xor_gds.py --top $(level) compare $(call xor_a0,$(level)) $(call xor_a1,$(level)) \
	    > build/xor/$(level).txt 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR) ' build/xor/$(level).txt || { tail -n 5 build/xor/$(level).txt; status=1; };) \
	exit $$status

# It must pass the slice against itself and a copy with one M3 shape moved,
# listing M3, and fail a copy with one standard cell moved by a site.
XOR_BAD_GDS ?= $(call xor_a0,ire_slice)

xor-bad:
	rm -rf build/xor/bad && mkdir -p build/xor/bad
	$(PYTHON_EXE) scripts/xor_gds.py derive move-m3 $(XOR_BAD_GDS) build/xor/bad/move_m3.gds
	$(PYTHON_EXE) scripts/xor_gds.py derive move-cell $(XOR_BAD_GDS) build/xor/bad/move_cell.gds
	@if ! $(PYTHON_EXE) scripts/xor_gds.py compare $(XOR_BAD_GDS) $(XOR_BAD_GDS) > build/xor/bad/same.txt 2>&1; then \
	  cat build/xor/bad/same.txt; echo "FAIL the XOR check failed a GDS against itself"; exit 1; \
	fi; \
	grep -E '^PASS ' build/xor/bad/same.txt
	@if ! $(PYTHON_EXE) scripts/xor_gds.py compare $(XOR_BAD_GDS) build/xor/bad/move_m3.gds > build/xor/bad/move_m3.txt 2>&1; then \
	  cat build/xor/bad/move_m3.txt; echo "FAIL the XOR check failed a copy with one M3 shape moved"; exit 1; \
	elif ! grep -q '^layers that differ above M1: M3 drawing$$' build/xor/bad/move_m3.txt; then \
	  cat build/xor/bad/move_m3.txt; echo "FAIL the XOR check did not list M3 alone"; exit 1; \
	fi; \
	grep -E '^(layers that differ above M1:|PASS )' build/xor/bad/move_m3.txt
	@if $(PYTHON_EXE) scripts/xor_gds.py compare $(XOR_BAD_GDS) build/xor/bad/move_cell.gds > build/xor/bad/move_cell.txt 2>&1; then \
	  cat build/xor/bad/move_cell.txt; echo "FAIL the XOR check passed a moved standard cell"; exit 1; \
	elif ! grep -E '^layers that differ at or below M1: ' build/xor/bad/move_cell.txt \
	    | grep 'M1 drawing' | grep 'Gate drawing' | grep -q 'Active drawing'; then \
	  cat build/xor/bad/move_cell.txt; echo "FAIL the XOR check failed, but not on M1 and the device layers"; exit 1; \
	else \
	  grep -E '^(layers that differ |FAIL )' build/xor/bad/move_cell.txt; \
	  echo "PASS the XOR check fails a standard cell moved by one site"; \
	fi

# RELEASE
# signoff run --release on every level of both revisions, each into
# build/signoff/release/NAME (scripts/release_runs.sh); the verdicts are
# listed in build/signoff/release/verdicts.txt, and the target fails unless
# every level gives SIGNOFF PASS. It reads the databases that make signoff
# built.
.PHONY: release
release:
	scripts/release_runs.sh

# IR DROP OVER THE PARTITIONS
# The top's drop at the partitions' supply straps, with each partition's
# current spread as its own run feeds it, plus the partition's own drop.
.PHONY: ir-spread ir-spread-bad

ir-spread:
	$(PYTHON) scripts/ir_spread.py

# It must fail on a copy of the top's runs with every second M9 feed removed.
ir-spread-bad:
	rm -rf build/ir_spread/bad && mkdir -p build/ir_spread/bad/signoff/ire_top/ir
	ln -s $(CURDIR)/build/signoff/ire_top/layout $(CURDIR)/build/signoff/ire_top/report.json build/ir_spread/bad/signoff/ire_top/
	ln -s $(CURDIR)/build/signoff/ire_slice $(CURDIR)/build/signoff/ire_project build/ir_spread/bad/signoff/
	for rail in VDD VSS; do \
	  sed -E '/^set ::so::sources /s/(\[list "M9" \[list( "[0-9]+"){4}\]\]) \[list "M9" \[list( "[0-9]+"){4}\]\]/\1/g' \
	    build/signoff/ire_top/ir/$$rail.tcl > build/ir_spread/bad/signoff/ire_top/ir/$$rail.tcl; \
	  before=$$(grep '^set ::so::sources ' build/signoff/ire_top/ir/$$rail.tcl | grep -o '"M9"' | wc -l); \
	  after=$$(grep '^set ::so::sources ' build/ir_spread/bad/signoff/ire_top/ir/$$rail.tcl | grep -o '"M9"' | wc -l); \
	  echo "$$rail feeds $$before, bad copy $$after"; \
	  if [ $$after -eq 0 ] || [ $$((2 * after)) -gt $$((before + 1)) ]; then echo "FAIL the bad copy keeps its feeds"; exit 1; fi; \
	done
	@if $(PYTHON) scripts/ir_spread.py --signoff build/ir_spread/bad/signoff --out build/ir_spread/bad/out \
	    > build/ir_spread/bad/log 2>&1; then \
	  cat build/ir_spread/bad/log; echo "FAIL the IR drop check passed a top with half of its M9 feeds"; exit 1; \
	elif ! grep -qE '^ITEM ir_spread/sum/.* FAIL$$' build/ir_spread/bad/log; then \
	  cat build/ir_spread/bad/log; echo "FAIL the IR drop check failed, but not on the drop"; exit 1; \
	else \
	  grep -E '^ITEM .* FAIL$$' build/ir_spread/bad/log; echo "PASS the IR drop check fails a top with half of its M9 feeds"; \
	fi

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at each corner
# and the SDC of each mode for every level of revision REV (A0 or A1), from
# the routed databases and the sign-off runs, with a manifest, in
# build/handoff/REV. The views are never committed.
.PHONY: handoff handoff-bad

handoff:
	scripts/handoff.sh $(or $(REV),A0)

# It must fail, and write no view, on sign-off runs of which one lacks its
# TT parasitics.
handoff-bad:
	rm -rf build/handoff/bad && mkdir -p build/handoff/bad/signoff
	for level in $(LEVELS); do \
	  mkdir -p build/handoff/bad/signoff/$$level/parasitics; \
	  ln -s $(CURDIR)/build/signoff/$$level/report.json build/handoff/bad/signoff/$$level/; \
	  for corner in SS TT FF; do \
	    ln -s $(CURDIR)/build/signoff/$$level/parasitics/$$corner.spef build/handoff/bad/signoff/$$level/parasitics/; \
	  done; \
	done
	rm build/handoff/bad/signoff/ire_project/parasitics/TT.spef
	@if scripts/handoff.sh --signoff build/handoff/bad/signoff --out build/handoff/bad/out A0 > build/handoff/bad/log 2>&1; then \
	  cat build/handoff/bad/log; echo "FAIL the hand-off passed without the project's TT parasitics"; exit 1; \
	elif ! grep -q '^  missing .*/ire_project/parasitics/TT.spef$$' build/handoff/bad/log; then \
	  cat build/handoff/bad/log; echo "FAIL the hand-off failed, but not on the missing parasitics"; exit 1; \
	elif [ -e build/handoff/bad/out/A0 ] || [ -e build/handoff/bad/out/work ]; then \
	  cat build/handoff/bad/log; echo "FAIL the hand-off left files behind"; exit 1; \
	else \
	  cat build/handoff/bad/log; echo "PASS the hand-off fails on a missing SPEF and writes no view"; \
	fi

synth:
	for level in $(LEVELS); do scripts/flow.sh $$level synth || exit 1; done

place:
	scripts/flow.sh ire_slice place
	scripts/flow.sh ire_project place
	$(MAKE) abstracts ABSTRACT_STAGE=3_place
	scripts/flow.sh ire_top place

abstracts:
	$(MAKE) -f flow/ire_top/abstract.mk abstracts

trials:
	scripts/synth_trials.sh

clean:
	rm -rf build/flow build/bench build/signoff build/trials

# PICTURES
# Placement pictures of each level for the run records, coloured by unit,
# and pictures of the routed layouts drawn from their GDS.
pictures:
	mkdir -p runs/pictures build/pictures
	for level in $(LEVELS); do \
	  odb=build/flow/$$level/results/asap7/$$level/base/3_place.odb; \
	  [ -f $$odb ] || continue; \
	  PICTURE_ODB=$$odb PICTURE_BOXES=build/pictures/$$level.boxes \
	    openroad -no_init -no_splash -exit flow/scripts/picture_boxes.tcl > build/pictures/$$level.log 2>&1 || exit 1; \
	  $(PYTHON) flow/scripts/picture.py build/pictures/$$level.boxes runs/pictures/$${level}_place.png 600 || exit 1; \
	done
	for level in $(LEVELS); do \
	  gds=build/flow/$$level/results/asap7/$$level/base/6_final.gds; \
	  [ -f $$gds ] || continue; \
	  $(PYTHON_EXE) flow/scripts/layout_picture.py $$gds \
	    runs/pictures/$${level}_layout.png 800 || exit 1; \
	done
