LEVELS    := ire_slice ire_project ire_top
PYTHON    ?= python3
THREADS   ?= 8

.PHONY: test ci-check model-test cases bench lock-bench mutants synth place early \
        check-floorplan ci-flow signoff clean

# CI ENTRY
test: ci-check model-test lock-bench ci-flow early check-floorplan
	@echo "make test: all steps passed"

ci-check:
	scripts/ci_tools.sh

# MODEL AND CASES
model-test:
	$(PYTHON) -m unittest -v model.test_model

cases:
	$(PYTHON) model/gen_cases.py

# TESTBENCH
bench:
	scripts/bench.sh

lock-bench:
	scripts/signoff_function.sh $(LEVELS)

mutants:
	scripts/signoff_function.sh --mutants $(LEVELS)

# IMPLEMENTATION
synth:
	for level in $(LEVELS); do scripts/flow.sh $$level synth || exit 1; done

place:
	scripts/flow.sh ire_slice place
	scripts/flow.sh ire_project place
	scripts/flow.sh ire_top place

ci-flow:
	scripts/flow.sh --ci ire_slice place

early:
	scripts/signoff_early.sh $(LEVELS)

check-floorplan:
	scripts/check_floorplan.sh ire_slice

clean:
	rm -rf build/flow build/bench build/signoff
