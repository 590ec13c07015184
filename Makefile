THREADS ?= 4
PYTHON ?= python3
DESIGN_MAKE = $(MAKE) --no-print-directory -f flow/design.mk THREADS=$(THREADS)

.PHONY: ci check-floorplan-ci all kit synth floorplan place timing ci-place ci-place-bad check-withdrawn check-withdrawn-bad check-floorplan \
  check-floorplan-bad lisp_pipe-% lisp_engine-% clean

all: place

kit:
	$(DESIGN_MAKE) DESIGN=lisp_pipe kit

synth:
	$(DESIGN_MAKE) DESIGN=lisp_pipe synth
	$(DESIGN_MAKE) DESIGN=lisp_engine synth

floorplan:
	$(DESIGN_MAKE) DESIGN=lisp_pipe floorplan

# the top's floorplan reads the placed partition's abstract
place:
	$(DESIGN_MAKE) DESIGN=lisp_pipe timing abstract
	$(DESIGN_MAKE) DESIGN=lisp_engine timing

timing: place

lisp_pipe-%:
	$(DESIGN_MAKE) DESIGN=lisp_pipe $*

lisp_engine-%:
	$(DESIGN_MAKE) DESIGN=lisp_engine $*

ci-place:
	$(DESIGN_MAKE) DESIGN=lisp_pipe global_place ci_checks

# the CI checks must reject injected faults
ci-place-bad:
	$(DESIGN_MAKE) DESIGN=lisp_pipe ci_checks_bad

check-withdrawn:
	$(DESIGN_MAKE) DESIGN=lisp_pipe synth
	$(PYTHON) scripts/check_withdrawn.py build/lisp_pipe/1_synth.v --list build/kit/withdrawn.txt

# the check must reject the hand-written bad netlist
check-withdrawn-bad: kit
	@if $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_bad.v --list build/kit/withdrawn.txt; then \
	  echo "check_withdrawn passed a netlist with withdrawn cells"; exit 1; \
	else \
	  echo "check_withdrawn rejected tests/cases/withdrawn_bad.v as it must"; \
	fi

check-floorplan:
	$(DESIGN_MAKE) DESIGN=lisp_pipe check_floorplan
	$(DESIGN_MAKE) DESIGN=lisp_engine check_floorplan

# in CI the partition stops at global placement
check-floorplan-ci:
	$(DESIGN_MAKE) DESIGN=lisp_pipe check_floorplan CHECK_ODB=build/lisp_pipe/3_1_global_place.odb

ci:
	bash scripts/ci.sh

# the check must reject a partition routed above M5, on the layer rule itself
check-floorplan-bad:
	@$(DESIGN_MAKE) DESIGN=lisp_pipe check_floorplan SIGNAL_LAYERS=M2-M7 CHECK_ODB=build/lisp_pipe/3_1_global_place.odb \
	  > build/check_floorplan_bad.log 2>&1 || true
	@grep 'check_floorplan: FAIL' build/check_floorplan_bad.log || true
	@grep -q 'check_floorplan: FAIL: signal routing layers' build/check_floorplan_bad.log \
	  || { echo "check_floorplan did not reject signals up to M7"; exit 1; }

clean:
	rm -rf build/kit build/lisp_pipe build/lisp_engine
