# ============================================================================
# trial.mk : trial synthesis counts per unit of both levels
# ============================================================================

# Read after the Makefile, whose ORFS call and cell lists it uses:
# make -f Makefile -f scripts/trial.mk unit-counts
TRIAL_HOME    ?= build/trial
TRIAL_SCRIPT  ?= $(abspath scripts/unit_counts.tcl)
TRIAL_MAPPING ?= flow

# Module names of the units kept apart. An empty list gives the flat count.
TOP_UNITS     ?= bwca_reset bwca_afifo bwca_ingest bwca_seq bwca_gain \
                 bwca_tracker bwca_record bwca_serializer
LANE_UNITS    ?= bwca_lane_capture bwca_lane_cmul

TRIAL_ENV      = TRIAL_MAPPING=$(TRIAL_MAPPING) SYNTH_SCRIPT=$(TRIAL_SCRIPT)
TRIAL_LANE     = UNIT_MODULES='$(LANE_UNITS)' $(ORFS) $(TRIAL_ENV) \
                 DESIGN_CONFIG=flow/bwca_lane/config.mk WORK_HOME=$(TRIAL_HOME)/bwca_lane
TRIAL_TOP      = UNIT_MODULES='$(TOP_UNITS)' $(ORFS) $(TRIAL_ENV) \
                 DESIGN_CONFIG=flow/bwca/config.mk WORK_HOME=$(TRIAL_HOME)/bwca

.PHONY: unit-counts unit-counts-lane unit-counts-top

unit-counts: unit-counts-lane unit-counts-top

# ---------------------------------------------------------------- lane
unit-counts-lane:
	$(TRIAL_LANE) $(TRIAL_HOME)/bwca_lane/results/asap7/bwca_lane/base/clock_period.txt
	$(TRIAL_LANE) do-yosys-canonicalize do-yosys
	cat $(TRIAL_HOME)/bwca_lane/reports/asap7/bwca_lane/base/unit_counts.txt

# ---------------------------------------------------------------- top
unit-counts-top:
	$(TRIAL_TOP) $(TRIAL_HOME)/bwca/results/asap7/bwca/base/clock_period.txt
	$(TRIAL_TOP) do-yosys-canonicalize do-yosys
	cat $(TRIAL_HOME)/bwca/reports/asap7/bwca/base/unit_counts.txt
