# ====================================================================
# layout.mk    Back-end hook and gate-level simulator command
# ====================================================================

LAYOUT_HOOK  ?= $(CURDIR)/tools/layout_hook.tcl
NETLIST_SIM  ?= $(CURDIR)/tools/netlist_sim.sh
