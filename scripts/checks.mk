# ============================================================================
# checks.mk : project checks beyond sign-off and their tests
# ============================================================================

# Stage whose databases check-slvt and check-scan-shift read, for example
# make check-slvt CHECK_STAGE=6_final once the levels are routed.
CHECK_STAGE     ?= 3_place
CHECK_LANE_BASE ?= build/bwca_lane/results/asap7/bwca_lane/base
CHECK_TOP_BASE  ?= build/bwca/results/asap7/bwca/base
CHECK_BUILD     ?= build/checks
# The kit-update ECO keeps the frozen levels' scan chains.
CHECK_LANE_CHAINS ?= $(CHECK_LANE_BASE)/scan_chains.txt
CHECK_TOP_CHAINS  ?= $(CHECK_TOP_BASE)/scan_chains.txt

.PHONY: check-xreset check-slvt check-outline check-scan-shift \
        check-scan-shift-lane check-scan-shift-top test-checks

# ---------------------------------------------------------------- reset from X
check-xreset:
	scripts/check_xreset.sh rtl $(CHECK_BUILD)/xreset

# ---------------------------------------------------------------- SLVT share
check-slvt: $(CHECK_LANE_BASE)/$(CHECK_STAGE).odb $(CHECK_TOP_BASE)/$(CHECK_STAGE).odb
	python3 scripts/check_slvt.py $^

# ---------------------------------------------------------------- outline
# Utilization is judged on the synthesized netlists of both levels. The
# floorplanned top with the placed lane is printed beside it, unjudged.
check-outline: $(CHECK_TOP_BASE)/2_floorplan.odb $(CHECK_LANE_BASE)/3_place.odb \
               $(CHECK_TOP_BASE)/1_synth.odb $(CHECK_LANE_BASE)/1_synth.odb
	python3 scripts/check_outline.py --top $(word 1,$^) --lane $(word 2,$^) \
	  --top-synth $(word 3,$^) --lane-synth $(word 4,$^)

# ---------------------------------------------------------------- scan shift
check-scan-shift: check-scan-shift-lane check-scan-shift-top

check-scan-shift-lane: $(CHECK_LANE_BASE)/$(CHECK_STAGE).odb
	python3 scripts/check_scan_shift.py $< \
	  --chains $(CHECK_LANE_CHAINS) \
	  --out $(CHECK_BUILD)/scan_shift/bwca_lane

# Chains 0 to 11 of the top each pass through one lane chain, which the
# top's list counts in the chain's length.
check-scan-shift-top: $(CHECK_TOP_BASE)/$(CHECK_STAGE).odb $(CHECK_LANE_BASE)/$(CHECK_STAGE).odb
	python3 scripts/check_scan_shift.py $(word 1,$^) \
	  --block $(word 2,$^) \
	  --chains $(CHECK_TOP_CHAINS) \
	  --out $(CHECK_BUILD)/scan_shift/bwca

# ---------------------------------------------------------------- tests
# Each check must reject its bad input under tests/cases/checks, for the
# reason that the input was made for.
test-checks:
	scripts/test_checks.sh $(CHECK_BUILD)/test
