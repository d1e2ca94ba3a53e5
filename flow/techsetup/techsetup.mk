# TECHNOLOGY SET-UP
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
TECHSETUP_DIR ?= build/techsetup

.PHONY: techsetup
techsetup: $(TECHSETUP_DIR)/techsetup.mk

TECHSETUP_FIT = $(wildcard flow/techsetup/rc_fit.toml)

$(TECHSETUP_DIR)/techsetup.mk: flow/techsetup/techsetup.py flow/techsetup/liberty.py flow/techsetup/margins.toml \
  $(TECHSETUP_FIT)
	$(PYTHON) flow/techsetup/techsetup.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --margins flow/techsetup/margins.toml --out $(TECHSETUP_DIR) $(if $(TECHSETUP_FIT),--rc-fit $(TECHSETUP_FIT))

# RC CORRELATION
# Global-route capacitance against OpenRCX on a routed run: TECHSETUP_RC_RUN is its results folder (the block's
# Makefile may give a default), TECHSETUP_RC_MACROS names the kit macros that it holds, and TECHSETUP_RC_LIBS adds
# the Liberty views of its hardened blocks.
TECHSETUP_RC_RUN ?=
TECHSETUP_RC_MACROS ?=
TECHSETUP_RC_LIBS ?=
TECHSETUP_RC_OUT = build/techsetup/rc/$(subst /,_,$(TECHSETUP_RC_RUN))
TECHSETUP_KIT_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,$(addsuffix .lib,$(TECHSETUP_RC_MACROS)))

.PHONY: techsetup-rc-check techsetup-rc-fit
techsetup-rc-check: techsetup
	@test -n "$(TECHSETUP_RC_RUN)" || { echo "techsetup-rc-check: TECHSETUP_RC_RUN names no results folder"; exit 1; }
	mkdir -p $(TECHSETUP_RC_OUT)
	RC_ODB=$(TECHSETUP_RC_RUN)/6_final.odb \
	  RC_LIBS="$(TECHSETUP_KIT_LIBS) $(TECHSETUP_RC_LIBS)" RC_TCL=$(TECHSETUP_DIR)/setRC.tcl \
	  RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules RC_OUT=$(TECHSETUP_RC_OUT) \
	  nice -n 10 timeout 30m openroad -no_init -exit scripts/techsetup_rc_dump.tcl > $(TECHSETUP_RC_OUT).log 2>&1
	$(PYTHON) scripts/techsetup_rc_check.py --estimate $(TECHSETUP_RC_OUT)/estimate.spef \
	  --extracted $(TECHSETUP_RC_OUT)/extracted.spef --lengths $(TECHSETUP_RC_OUT)/lengths.csv

# Writes flow/techsetup/rc_fit.toml from the dumps of the last check; commit it, then run techsetup again.
techsetup-rc-fit:
	$(PYTHON) scripts/techsetup_rc_fit.py --estimate $(TECHSETUP_RC_OUT)/estimate.spef \
	  --extracted $(TECHSETUP_RC_OUT)/extracted.spef --lengths $(TECHSETUP_RC_OUT)/lengths.csv \
	  --present $(TECHSETUP_DIR)/setRC.tcl --source $(TECHSETUP_RC_RUN) --out flow/techsetup/rc_fit.toml
