# TECHNOLOGY SET-UP
FLOW_HOME ?= /opt/orfs/flow
TECHSETUP_DIR ?= build/techsetup

.PHONY: techsetup
techsetup: $(TECHSETUP_DIR)/techsetup.mk

TECHSETUP_FIT = $(wildcard flow/techsetup/rc_fit.toml)

$(TECHSETUP_DIR)/techsetup.mk: flow/techsetup/techsetup.py flow/techsetup/liberty.py flow/techsetup/margins.toml \
  $(TECHSETUP_FIT)
	$(PYTHON) flow/techsetup/techsetup.py --platform $(FLOW_HOME)/platforms/asap7 \
	  --margins flow/techsetup/margins.toml --out $(TECHSETUP_DIR) $(if $(TECHSETUP_FIT),--rc-fit $(TECHSETUP_FIT))
