# ==========================================================================
# views.mk  Hand-off views of the partition and the top
# ==========================================================================

TOP_HANDOFF = $(BUILD)/lewes_rpl/handoff
TOP_VIEWS   = $(TOP_HANDOFF)/lewes_rpl.gds $(TOP_HANDOFF)/lewes_rpl.lef $(TOP_HANDOFF)/final.v \
              $(foreach corner,ss tt ff,$(TOP_HANDOFF)/lewes_rpl_$(corner).lib $(TOP_HANDOFF)/lewes_rpl_$(corner).spef) \
              $(TOP_HANDOFF)/lewes_rpl_func.sdc $(TOP_HANDOFF)/lewes_rpl_shift.sdc

.PHONY: views views-rpl_link views-lewes_rpl

views: views-rpl_link views-lewes_rpl
views-rpl_link: $(HANDOFF_VIEWS) $(HANDOFF)/rpl_link.gds
views-lewes_rpl: $(TOP_VIEWS)

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

$(HANDOFF)/rpl_link.gds: $(BUILD)/rpl_link/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# Each corner's Liberty comes from a session of its own, with the partitions
# read as their abstract Liberty of that corner, as sign-off reads them
$(TOP_HANDOFF)/lewes_rpl_%.lib: $(BUILD)/lewes_rpl/final.odb $(BUILD)/lewes_rpl/final.spef flow/handoff_lewes_rpl.tcl \
                                constraints/lewes_rpl_func.sdc $(ABSTRACT_VIEWS) $(FLOW_COMMON)
	@mkdir -p $(BUILD)/lewes_rpl/logs $(TOP_HANDOFF)
	$(STAGE_ENV) PARTITION_LIB_DIR=$(ABSTRACT) LEVEL=lewes_rpl CORNER=$* $(OPENROAD) -no_init -exit flow/handoff_lewes_rpl.tcl \
	  > $(BUILD)/lewes_rpl/logs/handoff_$*.log 2>&1 || { tail -n 40 $(BUILD)/lewes_rpl/logs/handoff_$*.log; exit 1; }

$(TOP_HANDOFF)/lewes_rpl.lef $(TOP_HANDOFF)/final.v: $(TOP_HANDOFF)/lewes_rpl_ss.lib

# One set of extraction rules, so every corner gets the same parasitics
$(TOP_HANDOFF)/lewes_rpl_%.spef: $(BUILD)/lewes_rpl/final.spef
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

$(TOP_HANDOFF)/lewes_rpl_%.sdc: constraints/lewes_rpl_%.sdc
	@mkdir -p $(TOP_HANDOFF)
	cp $< $@

# The hand-off GDS always holds the partition's routed layout, whatever the
# build's own top GDS was streamed with
$(TOP_HANDOFF)/lewes_rpl.gds: $(BUILD)/lewes_rpl/final.def $(BUILD)/rpl_link/final.gds $(ABSTRACT)/rpl_link.lef \
                              flow/stream_gds.py $(TECH_DIR)/tech.mk
	@mkdir -p $(BUILD)/lewes_rpl/logs $(TOP_HANDOFF)
	$(KLAYOUT_PY) flow/stream_gds.py --def $< --top lewes_rpl --tech $(TECH_KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS_lewes_rpl) $(ABSTRACT)/rpl_link.lef \
	  --gds $(TECH_CELL_GDS) $(BUILD)/rpl_link/final.gds \
	  --black-box $(TECH_MACROS_lewes_rpl) $(TECH_MACROS_rpl_link) \
	  --out $@ > $(BUILD)/lewes_rpl/logs/handoff_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/lewes_rpl/logs/handoff_gds.log; exit 1; }
