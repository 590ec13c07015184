THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
DESIGN_MAKE = $(MAKE) --no-print-directory -f flow/design.mk THREADS=$(THREADS)

.PHONY: ci signoff handoff bumps check-floorplan-ci all kit synth floorplan place timing ci-place ci-place-bad check-withdrawn check-withdrawn-bad check-floorplan \
  check-floorplan-bad lisp_pipe-% lisp_engine-% clean

all: place

kit:
	$(DESIGN_MAKE) DESIGN=lisp_pipe kit

synth:
	$(DESIGN_MAKE) DESIGN=lisp_pipe synth
	$(DESIGN_MAKE) DESIGN=lisp_engine synth

floorplan:
	$(DESIGN_MAKE) DESIGN=lisp_pipe floorplan

# the top's floorplan reads the routed partition's views
place:
	$(DESIGN_MAKE) DESIGN=lisp_pipe timing views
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

# every level from a clean checkout to GDS and views, then sign-off and the project's own checks;
# it takes hours, so it runs outside CI, and each failure is the next work
SIGNOFF_JOBS ?= 8
signoff:
	$(DESIGN_MAKE) DESIGN=lisp_pipe gds views final_report scan_flush
	signoff run signoff/lisp_pipe.toml -j $(SIGNOFF_JOBS)
	$(DESIGN_MAKE) DESIGN=lisp_engine gds views final_report
	signoff run signoff/lisp_engine.toml -j $(SIGNOFF_JOBS)
	$(PYTHON) scripts/check_withdrawn.py build/lisp_pipe/6_final.v --list build/kit/withdrawn.txt
	$(PYTHON) scripts/check_withdrawn.py build/lisp_engine/6_final.v --list build/kit/withdrawn.txt
	$(PYTHON) scripts/check_slvt.py build/lisp_pipe/6_final.odb
	$(PYTHON) scripts/check_slvt.py --macro lisp_pipe build/lisp_engine/6_final.odb
	$(PYTHON) scripts/check_passthrough.py build/lisp_engine/6_final.v --ports-from build/lisp_pipe/6_final.v
	PIPE_NETLIST=build/lisp_pipe/6_final.v TOP_NETLIST=build/lisp_engine/6_final.v bash scripts/run_four_state.sh all
	bash scripts/flat_timing.sh

# hand-off views for chip integration: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin order
HANDOFF := build/handoff
handoff:
	$(DESIGN_MAKE) DESIGN=lisp_pipe gds views
	$(DESIGN_MAKE) DESIGN=lisp_engine gds views
	for level in lisp_pipe lisp_engine; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef build/$$level/$$level.lef \
	    build/$$level/$${level}_SS.lib build/$$level/$${level}_TT.lib build/$$level/$${level}_FF.lib \
	    flow/sdc/$$level.sdc $(HANDOFF)/$$level/; \
	  $(OPENROAD) -no_splash -exit -python scripts/pin_order.py -- build/$$level/6_final.odb \
	    > $(HANDOFF)/$$level/pin_order.txt; \
	done

# the top's bump sites on its M9 straps, for the IR analysis (signoff/lisp_engine.bumps.toml is generated here)
bumps:
	$(DESIGN_MAKE) DESIGN=lisp_engine floorplan
	$(OPENROAD) -no_splash -exit -python scripts/bump_sites.py -- build/lisp_engine/2_floorplan.odb \
	  --out signoff/lisp_engine.bumps.toml

clean:
	rm -rf build/kit build/lisp_pipe build/lisp_engine
