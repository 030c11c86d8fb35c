# ==========================================================================
# views.mk  Hand-off views of the block
# ==========================================================================

# Abstract, netlists and SDCs in one session, each corner's SPEF and timing
# model in its own
views: $(VIEWS_DIR)/ddc.lef $(foreach corner,$(CORNERS),$(VIEWS_DIR)/ddc_$(corner).lib)

$(VIEWS_DIR)/ddc.lef: $(LAYOUT_DB) flow/views.tcl sdc/ddc_func.sdc sdc/ddc_shift.sdc $(SETTINGS)
	$(call run,VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(LAYOUT_DB) $(OPENROAD) flow/views.tcl,views)

$(VIEWS_DIR)/ddc_%.lib: $(LAYOUT_DB) flow/views.tcl sdc/ddc_views.sdc sdc/ddc_func.sdc $(SETTINGS)
	$(call run,VIEWS_DIR=$(VIEWS_DIR) VIEWS_INPUT=$(LAYOUT_DB) VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl,views_$*)
