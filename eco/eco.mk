# Release 1.3: the target end, as an ECO on release 1.2's signed database.
# The patch applies to a copy of the RTL and model, which is synthesized as
# flow variant target; the ECO stages then edit the signed database.
TARGET_CONFIG := signoff/sls_engine_target.toml
TARGET_SOURCE := build/target/src
TARGET_STAMP := build/target/source.stamp
TARGET_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sls_engine/target
TARGET_SYNTH := $(TARGET_RESULTS)/1_2_yosys.v

.PHONY: target-source target-synth target-function target-model

$(eval $(call digest,target_source,eco/target.patch $(RTL_FILES) model/sls_model.py))

target-source: $(TARGET_STAMP)

$(TARGET_STAMP): $(DIGESTS)/target_source.sha256
	rm -rf $(TARGET_SOURCE)
	mkdir -p $(TARGET_SOURCE)
	cp -r rtl model $(TARGET_SOURCE)/
	patch -p1 -s -d $(TARGET_SOURCE) < eco/target.patch
	touch $@

target-model: $(TARGET_STAMP)
	$(PYTHON) $(TARGET_SOURCE)/model/sls_model.py --self-test

target-synth: $(TARGET_SYNTH)

$(TARGET_SYNTH): $(KIT_STAMP) $(TARGET_STAMP) $(DIGESTS)/synth.sha256
	$(ORFS) FLOW_VARIANT=target RTL_ROOT=$(CURDIR)/$(TARGET_SOURCE) do-yosys-canonicalize do-yosys do-1_synth

target-function: $(TARGET_STAMP)
	signoff run $(TARGET_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/target-function

# netlist difference and the ECO on release 1.2's signed database
TARGET_ECO := build/target/eco
SIGNED_START := $(FLOW_WORK)/results/ihp-sg13g2/sls_engine/eco

$(TARGET_ECO)/patch.tcl: $(TARGET_SYNTH) $(SYNTH_NETLIST) $(SIGNED_START)/6_final.v eco/difference.py
	mkdir -p $(TARGET_ECO)
	$(PYTHON) eco/difference.py --old $(SYNTH_NETLIST) --new $(TARGET_SYNTH) --placed $(SIGNED_START)/6_final.v \
	    --liberty build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(HANDOFF_MACROS),build/kit/lib/$(macro)_typ_1p20V_25C.lib) \
	    --tcl $@ --report $(TARGET_ECO)/difference.txt

$(TARGET_RESULTS)/5_1_grt.odb: $(TARGET_ECO)/patch.tcl eco/target_netlist.tcl $(SIGNED_START)/6_final.odb
	$(ORFS) FLOW_VARIANT=target run RUN_SCRIPT=$(CURDIR)/eco/target_netlist.tcl RUN_LOG_NAME_STEM=5_1_eco_netlist \
	    SLS_START_ODB=../eco/6_final.odb SLS_START_SDC=../eco/6_final.sdc SLS_PATCH=$(CURDIR)/$(TARGET_ECO)/patch.tcl \
	    SLS_ECO_DIR=$(CURDIR)/$(TARGET_ECO) SLS_FLOW_DIR=$(CURDIR)/flow

target-global-route: $(TARGET_RESULTS)/5_1_grt.odb

$(TARGET_RESULTS)/5_route.odb: $(TARGET_RESULTS)/5_1_grt.odb eco/target_route.tcl
	$(ORFS) FLOW_VARIANT=target run RUN_SCRIPT=$(CURDIR)/eco/target_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route

target-route: $(TARGET_RESULTS)/5_route.odb

# repair on sign-off's extraction of the edited database, as the release's ECO stage
TARGET_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sls_engine/target_eco
TARGET_PARASITICS := build/signoff/target-before-repair/parasitics

$(TARGET_RESULTS)/6_final.gds: $(TARGET_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=target clean_finish
	$(ORFS) FLOW_VARIANT=target do-finish
	$(ORFS) FLOW_VARIANT=target do-gds

$(TARGET_PARASITICS)/slow_1p08V_125C.spef: $(TARGET_RESULTS)/6_final.gds
	signoff run $(TARGET_CONFIG) --only parasitics -D variant=target --out build/signoff/target-before-repair

$(TARGET_ECO_RESULTS)/5_route.odb: $(TARGET_PARASITICS)/slow_1p08V_125C.spef $(DIGESTS)/eco.sha256
	$(ORFS) FLOW_VARIANT=target run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    SLS_SPEF_DIR=$(CURDIR)/$(TARGET_PARASITICS) SLS_ECO_VARIANT=target_eco

$(TARGET_ECO_RESULTS)/6_final.gds: $(TARGET_ECO_RESULTS)/5_route.odb
	$(ORFS) FLOW_VARIANT=target_eco clean_finish
	$(ORFS) FLOW_VARIANT=target_eco do-finish
	$(ORFS) FLOW_VARIANT=target_eco do-gds
	python3 scripts/check_withdrawn.py --netlist $(TARGET_SYNTH) --netlist $(TARGET_ECO_RESULTS)/6_final.v --gds $@

target: $(TARGET_ECO_RESULTS)/6_final.gds

.PHONY: target target-global-route target-route

# the proofs and the four-state reset check on the patched copy, with the same claims
.PHONY: target-proofs target-xstate
target-proofs: $(TARGET_STAMP)
	PROOF_DESIGN=eco/design.json PROOF_WORK=proofs_target tests/proofs/access_live_reset.sh
	PROOF_DESIGN=eco/design.json PROOF_WORK=proofs_target tests/proofs/lane_false_hit.sh
	PROOF_DESIGN=eco/design.json PROOF_WORK=proofs_target tests/proofs/score_width.sh

target-xstate: $(TARGET_STAMP)
	tests/xstate/xstate.sh $(TARGET_SOURCE) $(CHECKS_DIR)/xstate/target

# hand-off views of release 1.3, from the ECO database
TARGET_HANDOFF_VARS := SIGNED_VARIANT=target_eco SIGNED_RESULTS=$(TARGET_ECO_RESULTS) HANDOFF=build/handoff_target \
                       HANDOFF_WORK=build/handoff_target_work HANDOFF_SIGNOFF=build/signoff/handoff_target \
                       SIGNOFF_CONFIG=$(TARGET_CONFIG)

.PHONY: target-handoff target-views target-outline signoff-target
target-handoff: target
	$(MAKE) --no-print-directory handoff $(TARGET_HANDOFF_VARS)

target-views: target-handoff
	mkdir -p views/target
	cp build/handoff_target/sls_engine.lef build/handoff_target/sls_engine_*.lib views/target/

# The outline check writes its starting area beside the flow's results, so the
# patched netlist is checked from a work folder of its own that links them.
TARGET_OUTLINE_WORK := $(CURDIR)/build/target/outline

target-outline: $(TARGET_SYNTH)
	mkdir -p $(TARGET_OUTLINE_WORK)/results/ihp-sg13g2/sls_engine
	ln -sfn $(TARGET_RESULTS) $(TARGET_OUTLINE_WORK)/results/ihp-sg13g2/sls_engine/target
	$(ORFS) WORK_HOME=$(TARGET_OUTLINE_WORK) FLOW_VARIANT=target run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl \
	    RUN_LOG_NAME_STEM=check_outline

# the ECO's sign-off and every own script on the ECO database
signoff-target: target
	$(MAKE) --no-print-directory target-handoff
	signoff run $(TARGET_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check-block-model check-block-model-selftest $(TARGET_HANDOFF_VARS) \
	    BLOCK_MODEL_OUT=build/handoff_target_work/block_model
	$(MAKE) --no-print-directory target-outline
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(TARGET_ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory check-scan check-scan-selftest CHECKS_RESULTS=$(TARGET_ECO_RESULTS) \
	    SCAN_REPORT=$(FLOW_WORK)/logs/ihp-sg13g2/sls_engine/target/5_1_eco_netlist.log CHECKS_DIR=build/checks/target
	$(MAKE) --no-print-directory target-xstate check-pins CHECKS_RESULTS=$(TARGET_ECO_RESULTS) CHECKS_DIR=build/checks/target
	$(MAKE) --no-print-directory check-clocks CLOCK_ODB=$(TARGET_ECO_RESULTS)/6_final.odb \
	    CLOCK_SPEF=$(CURDIR)/build/signoff/sls_engine_target/parasitics/slow_1p08V_125C.spef
	python3 scripts/check_withdrawn.py --netlist $(TARGET_SYNTH) --netlist $(TARGET_ECO_RESULTS)/6_final.v \
	    --gds $(TARGET_ECO_RESULTS)/6_final.gds

# The [frozen] table of the ECO configuration follows the changes that the
# netlist stage reports. make target-frozen writes it; make target fails while
# the committed table differs from the one that the build gives.
TARGET_FROZEN := signoff/sls_engine_target.frozen.toml

.PHONY: target-frozen
target-frozen: $(TARGET_RESULTS)/5_1_grt.odb
	$(PYTHON) eco/frozen_table.py --changes $(TARGET_ECO)/changes.txt \
	    --start build/flow/results/ihp-sg13g2/sls_engine/eco/6_final.odb --out $(TARGET_FROZEN)

$(TARGET_ECO)/frozen.toml: $(TARGET_RESULTS)/5_1_grt.odb eco/frozen_table.py
	$(PYTHON) eco/frozen_table.py --changes $(TARGET_ECO)/changes.txt \
	    --start build/flow/results/ihp-sg13g2/sls_engine/eco/6_final.odb --out $@
	cmp $@ $(TARGET_FROZEN) || (echo "$(TARGET_FROZEN) is out of date: make target-frozen"; exit 1)

target: $(TARGET_ECO)/frozen.toml

# the ECO database's signal layers with the new cells marked
.PHONY: target-picture
target-picture:
	test -f $(TARGET_ECO_RESULTS)/6_final.gds
	klayout -zz -r eco/layout_picture.py -rd gds=$(TARGET_ECO_RESULTS)/6_final.gds \
	    -rd changes=$(TARGET_ECO)/changes.txt -rd out=doc/layout_target.png -rd width=1000
