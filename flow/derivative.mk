# ====================================================================
# derivative.mk    Patched sources and checks of a derivative
# ====================================================================

.PHONY: derivative_src ci-derivative

derivative_src: $(DERIVATIVE_SRC)/applied

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

$(STAMP_DIR)/src: FORCE
	@$(STAMP) $@ --values "$(DERIVATIVE_PATCHES)" $(DERIVATIVE_PATCHES) $(DERIVATIVE_SOURCES)

# KEEP_SRC=1 takes the patched copy as it stands, for a fault planted in
# it that is to reach synthesis
ifeq ($(KEEP_SRC),)
$(DERIVATIVE_SRC)/applied: $(STAMP_DIR)/src
	rm -rf $(DERIVATIVE_SRC)
	mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb model tests $(DERIVATIVE_SRC)/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_SRC) < $$patch || exit 1; done
	touch $@
endif

$(STAMP_DIR)/synth: | $(DERIVATIVE_SRC)/applied

ci-function: | $(DERIVATIVE_SRC)/applied

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The flow up to the spare cells, the equivalence proof of the
# synthesized netlist, the placement and spare checks on the layout with
# its spares, and the early sign-off run on it
$(LAYOUT_DIR)/spares.def: $(LAYOUT_DIR)/spares.odb ;

ci-derivative: $(LAYOUT_DIR)/spares.def
	$(MAKE) equivalence
	$(MAKE) checks CHECK_LAYOUT_DB=$(LAYOUT_DIR)/spares.def CHECK_LAYOUT_DEF=$(LAYOUT_DIR)/spares.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/spares.def --out $(SIGNOFF_OUT)/ci-early-$(CONFIG)
