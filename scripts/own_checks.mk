# ============================================================================
# own_checks.mk : the project's own sign-off checks
# ============================================================================

# Included by the main Makefile, which sets WORK and RESULTS. Each target
# runs one check, and own-checks runs them all, going on past a miss and
# failing at the end if any check failed.

OWN_ODB     ?= $(RESULTS)/6_final.odb
OWN_NETLIST ?= $(RESULTS)/6_final.v
OWN_WORK    ?= $(WORK)/own_checks
OWN_BAND    ?= 45 55
OPENROAD_PY  = openroad -python -exit -no_init -threads 3

OWN_CHECKS = reset-x-check head-latency slvt-share outline m7-reservation scan-shift

.PHONY: own-checks $(OWN_CHECKS)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

reset-x-check:
	python3 scripts/reset_x_check.py --rtl rtl --work $(OWN_WORK)/reset_x

head-latency:
	python3 scripts/head_latency.py --rtl rtl --work $(OWN_WORK)/head_latency

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

slvt-share:
	$(OPENROAD_PY) scripts/slvt_share.py $(OWN_ODB)

outline:
	$(OPENROAD_PY) scripts/outline.py $(OWN_ODB) --band $(OWN_BAND)

m7-reservation:
	$(OPENROAD_PY) scripts/m7_reservation.py $(OWN_ODB)

scan-shift:
	python3 scripts/scan_shift.py $(OWN_NETLIST) --work $(OWN_WORK)/scan_shift

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS all $(words $(OWN_CHECKS)) checks"
