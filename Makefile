SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/sls_engine.toml

.PHONY: all cases model bench mutants check signoff signoff-early ci clean

all: final

cases:
	$(PYTHON) tests/cases/generate.py

model:
	$(PYTHON) model/sls_model.py --self-test

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

include flow/flow.mk
include tests/checks.mk

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# the landing check: function with mutants and coverage, then the flow through global placement
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/check-function
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-outline-selftest
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_ODB) --out build/signoff/check-early
	$(MAKE) --no-print-directory check-withdrawn-selftest
	$(MAKE) --no-print-directory check-xstate check-xstate-selftest

# the signed variant, as the sign-off configuration names it; add
# SIGNOFF_ARGS=--record to write its figures to runs/signoff.csv
signoff: $(SIGNED_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-outline
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(SIGNED_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-scan check-scan-selftest check-xstate check-pins CHECKS_RESULTS=$(SIGNED_RESULTS)
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(SIGNED_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(CURDIR)/build/signoff/sls_engine/parasitics/slow_1p08V_125C.spef
	python3 scripts/check_withdrawn.py --netlist $(SYNTH_NETLIST) --netlist $(SIGNED_RESULTS)/6_final.v --gds $(SIGNED_GDS)

ci:
	.ci/run

clean:
	rm -rf build/*

# hand-off views; each timing view is written in a session with one corner
# loaded, because with several the fast view takes the slow clock-to-output
HANDOFF := build/handoff

.PHONY: handoff
handoff: $(SIGNED_GDS)
	mkdir -p $(HANDOFF)
	$(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) do-generate_abstract CORNERS=slow
	cp $(SIGNED_RESULTS)/sls_engine_slow.lib $(SIGNED_RESULTS)/sls_engine.lef $(HANDOFF)/
	$(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) do-generate_abstract CORNERS=fast
	cp $(SIGNED_RESULTS)/sls_engine_fast.lib $(HANDOFF)/
	cp $(SIGNED_GDS) $(SIGNED_RESULTS)/6_final.v $(HANDOFF)/
	cp build/signoff/sls_engine/parasitics/slow_1p08V_125C.spef build/signoff/sls_engine/parasitics/fast_1p32V_m40C.spef \
	    build/signoff/sls_engine/parasitics/typ_1p20V_25C.spef $(HANDOFF)/
	cp constraints/sls_engine.sdc constraints/sls_engine_func.sdc constraints/sls_engine_shift.sdc $(HANDOFF)/
	cp scripts/kit_release.sh $(HANDOFF)/
	python3 scripts/check_withdrawn.py --netlist $(HANDOFF)/6_final.v --gds $(HANDOFF)/6_final.gds
