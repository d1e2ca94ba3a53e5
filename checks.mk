# PROJECT CHECKS
# Each prints one line, CHECK NAME PASS|FAIL FIGURE LIMIT, and exits non-zero on a fail.
PYTHON ?= /usr/bin/python3
CHECK_RUN = cd $(CURDIR) && nice -n 10 $(PYTHON) scripts
CHECK_NAMES = xcheck

.PHONY: checks check-selftest $(addprefix check-,$(CHECK_NAMES))

check-xcheck:
	$(CHECK_RUN)/check_xcheck.py

# Every check runs, and the target fails at the end if any failed.
checks:
	@failed=""; for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# SELF-TEST ON BAD INPUTS
# Each check must fail on its own small bad input under tests/checks/.
CHECK_BAD = tests/checks
check_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -1; \
  if [ $$status -eq 0 ] || ! echo "$$out" | grep -q "^CHECK $(2) FAIL "; then \
    echo "selftest: $(2) did not fail on its bad input"; exit 1; fi

check-selftest:
	@$(call check_expect_fail,$(CHECK_RUN)/check_xcheck.py --rtl $(CHECK_BAD)/xcheck/scl_top.v,xcheck)
	@echo "selftest: every check failed on its bad input"
