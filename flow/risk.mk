# ====================================================================
# risk.mk    Known-risk timing paths from the sign-off's reports
# ====================================================================

SIGNOFF_REPORT_DIR ?= build/signoff/$(CONFIG)
RISK_REPORT        ?= $(LAYOUT_REPORTS)/risk_paths.txt
RISK_WORK          ?= $(LAYOUT_DIR)/risk_paths
# The place-and-route tool lacks OpenSTA's inner commands that the
# sessions need to time recovery and removal as the sign-off does, so the
# sessions run in OpenROAD
RISK_TIMER         ?= openroad
RISK_JOBS          ?= 4

.PHONY: risk_paths

# Always run, since the sign-off's folder is rewritten whole by each run
risk_paths:
	@mkdir -p $(LAYOUT_REPORTS) $(RISK_WORK)
	@echo "$(RISK_REPORT)"; python3 flow/risk_paths.py --signoff $(SIGNOFF_REPORT_DIR) --netlist $(FINAL_DIR)/$(DESIGN).v \
	    --design $(DESIGN) --lefs "$(strip $(LAYOUT_LEFS))" \
	    --libs SS "$(strip $(call layout_libs,SS))" --libs FF "$(strip $(call layout_libs,FF))" \
	    --timer $(RISK_TIMER) --work $(RISK_WORK) --jobs $(RISK_JOBS) -o $(RISK_REPORT)
