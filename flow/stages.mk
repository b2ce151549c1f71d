# ==========================================================================
# stages.mk  Floorplan to hand-off views of both levels
# ==========================================================================

BUILD       ?= build
TECH_DIR    ?= $(BUILD)/tech
NUM_THREADS ?= 4
PYTHON      ?= python3
OPENROAD    ?= openroad
KLAYOUT_PY  ?= $(PYTHON_EXE)

# Kit paths for the GDS stream
-include $(TECH_DIR)/tech.mk

# save_image needs a Qt platform even without a display. The top's stages
# time the partitions with the boundary view (below).
STAGE_ENV = QT_QPA_PLATFORM=offscreen NUM_THREADS=$(NUM_THREADS) TECH_TCL=$(TECH_DIR)/tech.tcl BUILD_ROOT=$(BUILD) \
            PARTITION_LIB_DIR=$(BOUNDARY)

FLOW_COMMON = flow/common.tcl flow/endpoints.tcl flow/layer_rc.tcl flow/layer_rc_lewes_rpl.tcl $(TECH_DIR)/tech.tcl

# Partition views that the top reads, copied from the routed partition's
# hand-off
ABSTRACT       = $(BUILD)/rpl_link/abstract
ABSTRACT_VIEWS = $(ABSTRACT)/rpl_link.lef $(ABSTRACT)/rpl_link_ss.lib $(ABSTRACT)/rpl_link_tt.lib \
                 $(ABSTRACT)/rpl_link_ff.lib

# The abstract's Liberty with the partition's own derate share added to the
# setup and hold arcs of each input that the top drives from its registers,
# which the top's flow stages read. The other inputs keep the abstract's
# arcs: the fabric, adapter and test inputs reach the partition through the
# top's port buffer beside the pin, which no repair at the top shortens,
# under the specification's port budgets; core_rst_n's bound at the pin is
# the top's share of a split bound. The flat timing check judges them.
BOUNDARY_PINS  = 'walk_rsp_*' 'cfg_*'
BOUNDARY       = $(BUILD)/rpl_link/boundary
BOUNDARY_VIEWS = $(foreach corner,ss tt ff,$(BOUNDARY)/rpl_link_$(corner).lib)

HANDOFF       = $(BUILD)/rpl_link/handoff
HANDOFF_VIEWS = $(HANDOFF)/final.v $(HANDOFF)/rpl_link.lef \
                $(foreach corner,ss tt ff,$(HANDOFF)/rpl_link_$(corner).lib $(HANDOFF)/rpl_link_$(corner).spef) \
                $(HANDOFF)/rpl_link_func.sdc $(HANDOFF)/rpl_link_shift.sdc

.PHONY: floorplan-rpl_link floorplan-lewes_rpl place-rpl_link place-lewes_rpl \
        dplace-rpl_link dplace-lewes_rpl cts-rpl_link groute-rpl_link route-rpl_link \
        final-rpl_link gds-rpl_link handoff-rpl_link abstract-rpl_link \
        check-floorplan-rpl_link check-floorplan-lewes_rpl

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

floorplan-rpl_link floorplan-lewes_rpl: floorplan-%: $(BUILD)/%/1_floorplan.odb
place-rpl_link place-lewes_rpl: place-%: $(BUILD)/%/4_gplace.odb
dplace-rpl_link dplace-lewes_rpl: dplace-%: $(BUILD)/%/5_dplace.odb
cts-rpl_link: $(BUILD)/rpl_link/6_cts.odb
groute-rpl_link: $(BUILD)/rpl_link/7_groute.odb
route-rpl_link: $(BUILD)/rpl_link/8_route.odb
final-rpl_link: $(BUILD)/rpl_link/final.odb
gds-rpl_link: $(BUILD)/rpl_link/final.gds
handoff-rpl_link: $(HANDOFF_VIEWS) $(BUILD)/rpl_link/final.gds
abstract-rpl_link: $(ABSTRACT_VIEWS)

check-floorplan-rpl_link check-floorplan-lewes_rpl: check-floorplan-%: $(BUILD)/%/4_gplace.odb
	$(PYTHON) flow/check_floorplan.py $*

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# Checkpoints stay: each is a stage's result, and the checks read them
.PRECIOUS: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_pdn.odb $(BUILD)/%/3_scan.odb \
           $(BUILD)/%/4_gplace.odb $(BUILD)/%/5_dplace.odb $(BUILD)/%/6_cts.odb \
           $(BUILD)/%/7_groute.odb $(BUILD)/%/8_route.odb $(BUILD)/%/8_route.spef \
           $(BUILD)/%/final.odb $(BUILD)/%/final.spef

# One OpenROAD session a stage, each reading the previous checkpoint. A
# failed stage shows the end of its log.
define stage
	@mkdir -p $(BUILD)/$*/logs
	$(STAGE_ENV) LEVEL=$* $(OPENROAD) -no_init -exit $(1) > $(BUILD)/$*/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*/logs/$(2).log; exit 1; }
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan_%.tcl $(FLOW_COMMON)
	$(call stage,flow/floorplan_$*.tcl,1_floorplan)

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb flow/pdn_%.tcl $(FLOW_COMMON)
	$(call stage,flow/pdn_$*.tcl,2_pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb flow/scan_replace.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call stage,flow/scan_replace.tcl,3_scan)

$(BUILD)/%/4_gplace.odb: $(BUILD)/%/3_scan.odb constraints/%_func.sdc flow/global_place.tcl \
                         flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call stage,flow/global_place.tcl,4_gplace)

$(BUILD)/%/5_dplace.odb: $(BUILD)/%/4_gplace.odb flow/detail_place.tcl flow/gate_clones.tcl flow/clock_leaves.tcl $(FLOW_COMMON)
	$(call stage,flow/detail_place.tcl,5_dplace)

# The top is floorplanned around the partition's abstract, threads its scan
# chains and buffers its ports with scripts of its own
$(BUILD)/lewes_rpl/1_floorplan.odb: $(ABSTRACT_VIEWS) $(BOUNDARY_VIEWS)
$(BUILD)/lewes_rpl/4_gplace.odb: $(BUILD)/rpl_link/scan_chains.csv flow/scan_thread_top.tcl
$(BUILD)/lewes_rpl/5_dplace.odb: flow/port_buffers_lewes_rpl.tcl
$(BUILD)/rpl_link/scan_chains.csv: $(BUILD)/rpl_link/4_gplace.odb

# --------------------------------------------------------------------------
# Partition clock tree to GDS
# --------------------------------------------------------------------------

PARTITION_FLOW = flow/corners.tcl flow/late_leaves.tcl flow/clock_leaves.tcl flow/gate_clones.tcl constraints/rpl_link_func.sdc $(FLOW_COMMON)

$(BUILD)/rpl_link/6_cts.odb: $(BUILD)/%/6_cts.odb: $(BUILD)/%/5_dplace.odb flow/cts.tcl $(PARTITION_FLOW)
	$(call stage,flow/cts.tcl,6_cts)

$(BUILD)/rpl_link/7_groute.odb: $(BUILD)/%/7_groute.odb: $(BUILD)/%/6_cts.odb flow/global_route.tcl \
                                $(PARTITION_FLOW)
	$(call stage,flow/global_route.tcl,7_groute)

$(BUILD)/rpl_link/8_route.odb: $(BUILD)/%/8_route.odb: $(BUILD)/%/7_groute.odb flow/detail_route.tcl \
                               $(FLOW_COMMON)
	$(call stage,flow/detail_route.tcl,8_route)

# Extraction at the routed stage feeds the ECO, and at the final one the
# hand-off views
$(BUILD)/rpl_link/8_route.spef $(BUILD)/rpl_link/final.spef: $(BUILD)/rpl_link/%.spef: $(BUILD)/rpl_link/%.odb \
                                                              flow/extract.tcl $(PARTITION_FLOW)
	@mkdir -p $(BUILD)/rpl_link/logs
	$(STAGE_ENV) LEVEL=rpl_link STAGE=$* $(OPENROAD) -no_init -exit flow/extract.tcl \
	  > $(BUILD)/rpl_link/logs/extract_$*.log 2>&1 || { tail -n 40 $(BUILD)/rpl_link/logs/extract_$*.log; exit 1; }

# The ECO stops once for each net that the router finds no pin access for
# (FLW-0139), after listing it for the next attempt
define eco_attempts
	@mkdir -p $(BUILD)/$(1)/logs
	@rm -f $(BUILD)/$(1)/9_eco.access_nets
	@for attempt in 1 2 3 4; do \
	  echo "ECO of $(1), attempt $$attempt"; \
	  $(2) > $(BUILD)/$(1)/logs/9_eco.log 2>&1 && exit 0; \
	  grep -q "FLW-0139" $(BUILD)/$(1)/logs/9_eco.log || { tail -n 40 $(BUILD)/$(1)/logs/9_eco.log; exit 1; }; \
	  cp $(BUILD)/$(1)/logs/9_eco.log $(BUILD)/$(1)/logs/9_eco.attempt$$attempt.log; \
	done; \
	tail -n 40 $(BUILD)/$(1)/logs/9_eco.log; exit 1
endef

$(BUILD)/rpl_link/final.odb: $(BUILD)/%/final.odb: $(BUILD)/%/8_route.odb $(BUILD)/%/8_route.spef \
                             flow/eco_rpl_link.tcl flow/eco_route.tcl $(PARTITION_FLOW)
	$(call eco_attempts,rpl_link,$(STAGE_ENV) LEVEL=rpl_link $(OPENROAD) -no_init -exit flow/eco_rpl_link.tcl)

$(BUILD)/rpl_link/8_route.def: $(BUILD)/rpl_link/8_route.odb
$(BUILD)/rpl_link/final.def: $(BUILD)/rpl_link/final.odb

$(BUILD)/rpl_link/final.gds: $(BUILD)/rpl_link/final.def flow/stream_gds.py $(TECH_DIR)/tech.mk
	$(KLAYOUT_PY) flow/stream_gds.py --def $< --top rpl_link --tech $(TECH_KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS_rpl_link) --gds $(TECH_CELL_GDS) \
	  --black-box $(TECH_MACROS_rpl_link) --out $@ > $(BUILD)/rpl_link/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/rpl_link/logs/gds.log; exit 1; }

# --------------------------------------------------------------------------
# Hand-off views and abstract
# --------------------------------------------------------------------------

# Each corner's Liberty comes from a session of its own
$(HANDOFF)/rpl_link_%.lib: $(BUILD)/rpl_link/final.odb $(BUILD)/rpl_link/final.spef flow/handoff.tcl \
                           constraints/rpl_link_func.sdc $(FLOW_COMMON)
	@mkdir -p $(BUILD)/rpl_link/logs $(HANDOFF)
	$(STAGE_ENV) LEVEL=rpl_link CORNER=$* $(OPENROAD) -no_init -exit flow/handoff.tcl \
	  > $(BUILD)/rpl_link/logs/handoff_$*.log 2>&1 || { tail -n 40 $(BUILD)/rpl_link/logs/handoff_$*.log; exit 1; }

$(HANDOFF)/rpl_link.lef $(HANDOFF)/final.v: $(HANDOFF)/rpl_link_ss.lib

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
$(HANDOFF)/rpl_link_%.spef: $(BUILD)/rpl_link/final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/rpl_link_%.sdc: constraints/rpl_link_%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# The top reads the routed hand-off. ABSTRACT_FROM=cts gives it an early
# abstract of the partition's clock-tree database instead, for top work that
# goes ahead of partition routing; its clock latency is not the routed one.
ABSTRACT_FROM ?= handoff

ifeq ($(ABSTRACT_FROM),cts)
BOUNDARY_INPUTS = $(BUILD)/rpl_link/6_cts.odb
BOUNDARY_ENV    = BOUNDARY_DB=$(BUILD)/rpl_link/6_cts.odb BOUNDARY_SPEF=none MODEL_SDC=$(ABSTRACT)/rpl_link_model.sdc

$(ABSTRACT)/rpl_link_%.lib: $(BUILD)/rpl_link/6_cts.odb constraints/rpl_link_func.sdc flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD)/rpl_link/logs
	$(STAGE_ENV) LEVEL=rpl_link CORNER=$* ABSTRACT_SOURCE=6_cts $(OPENROAD) -no_init -exit flow/abstract.tcl \
	  > $(BUILD)/rpl_link/logs/abstract_$*.log 2>&1 || { tail -n 40 $(BUILD)/rpl_link/logs/abstract_$*.log; exit 1; }

$(ABSTRACT)/rpl_link.lef: $(ABSTRACT)/rpl_link_ss.lib
else
BOUNDARY_INPUTS = $(BUILD)/rpl_link/final.odb $(BUILD)/rpl_link/final.spef
BOUNDARY_ENV    =

$(ABSTRACT)/%: $(HANDOFF)/%
	@mkdir -p $(ABSTRACT)
	cp $< $@
endif

# Each corner's shares come from a session of its own on the database that
# the abstract was written from, with the same model SDC
$(BOUNDARY)/rpl_link_%.lib: $(ABSTRACT)/rpl_link_%.lib $(BOUNDARY_INPUTS) flow/boundary_shares.tcl \
                            flow/boundary_lib.py constraints/rpl_link_func.sdc $(FLOW_COMMON)
	@mkdir -p $(BUILD)/rpl_link/logs $(BOUNDARY)
	$(STAGE_ENV) LEVEL=rpl_link CORNER=$* $(BOUNDARY_ENV) SHARES_OUT=$(BOUNDARY)/rpl_link_$*.shares.csv \
	  $(OPENROAD) -no_init -exit flow/boundary_shares.tcl > $(BUILD)/rpl_link/logs/boundary_$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/rpl_link/logs/boundary_$*.log; exit 1; }
	$(PYTHON) flow/boundary_lib.py --lib $< --shares $(BOUNDARY)/rpl_link_$*.shares.csv --inputs $(BOUNDARY_PINS) \
	  --out $@

# --------------------------------------------------------------------------
# Top clock tree to GDS
# --------------------------------------------------------------------------

TOP_FLOW = flow/corners.tcl flow/late_leaves.tcl flow/clock_leaves.tcl flow/flat_clock.tcl flow/tech_lewes_rpl.tcl constraints/lewes_rpl_func.sdc \
           $(ABSTRACT_VIEWS) $(BOUNDARY_VIEWS) $(FLOW_COMMON)

# From the tree on, the top reads its own set-up over the generated one. The
# third argument gives further variables.
define top_stage
	@mkdir -p $(BUILD)/lewes_rpl/logs
	$(STAGE_ENV) LEVEL=lewes_rpl $(3) TECH_BASE=$(TECH_DIR)/tech.tcl TECH_TCL=flow/tech_lewes_rpl.tcl \
	  $(OPENROAD) -no_init -exit $(1) > $(BUILD)/lewes_rpl/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/lewes_rpl/logs/$(2).log; exit 1; }
endef

.PHONY: cts-lewes_rpl groute-lewes_rpl route-lewes_rpl final-lewes_rpl gds-lewes_rpl

cts-lewes_rpl: $(BUILD)/lewes_rpl/6_cts.odb
groute-lewes_rpl: $(BUILD)/lewes_rpl/7_groute.odb
route-lewes_rpl: $(BUILD)/lewes_rpl/8_route.odb
final-lewes_rpl: $(BUILD)/lewes_rpl/final.odb $(BUILD)/lewes_rpl/final.spef
gds-lewes_rpl: $(BUILD)/lewes_rpl/final.gds

$(BUILD)/lewes_rpl/6_cts.odb: $(BUILD)/lewes_rpl/5_dplace.odb flow/cts_lewes_rpl.tcl flow/trunk_rc.tcl flow/gate_clones.tcl $(TOP_FLOW)
	$(call top_stage,flow/cts_lewes_rpl.tcl,6_cts)

# From global routing on, the top's stages read the partition's view
# calibrated to flat timing on the top's own layout (flow/calibrate_boundary.py):
# global and detailed routing on the tree's database with placement
# estimates, the ECO stage and its extraction on the routed database with
# its extraction. Both the shares and the calibration are taken on the
# inputs that the top drives from its own registers (BOUNDARY_PINS).
CALIBRATED_CTS   = $(BUILD)/lewes_rpl/calibrated_cts
CALIBRATED_ROUTE = $(BUILD)/lewes_rpl/calibrated_route
CALIBRATE        = flow/calibrate_boundary.py flow/calibrate_boundary.tcl flow/boundary_lib.py flow/estimate_spef.tcl \
                   checks/netlist.tcl flow/trunk_rc.tcl constraints/lewes_rpl_func.sdc constraints/rpl_link_func.sdc \
                   $(ABSTRACT_VIEWS) $(HANDOFF_VIEWS)
CALIBRATE_ARGS   = --partition-netlist $(HANDOFF)/final.v --partition-spef '$(HANDOFF)/rpl_link_{corner}.spef' \
                   --view-dir $(ABSTRACT) --tech $(TECH_DIR)/tech.tcl --inputs $(BOUNDARY_PINS)

$(CALIBRATED_CTS)/rpl_link_ss.lib $(CALIBRATED_CTS)/rpl_link_ff.lib &: $(BUILD)/lewes_rpl/6_cts.odb $(CALIBRATE)
	@mkdir -p $(BUILD)/lewes_rpl/logs
	BUILD_ROOT=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(PYTHON) flow/calibrate_boundary.py \
	  --top-odb $(BUILD)/lewes_rpl/6_cts.odb --top-spef estimate $(CALIBRATE_ARGS) --out $(CALIBRATED_CTS) \
	  > $(BUILD)/lewes_rpl/logs/calibrate_cts.log 2>&1 || { tail -n 20 $(BUILD)/lewes_rpl/logs/calibrate_cts.log; exit 1; }
	@tail -n 2 $(BUILD)/lewes_rpl/logs/calibrate_cts.log

$(CALIBRATED_ROUTE)/rpl_link_ss.lib $(CALIBRATED_ROUTE)/rpl_link_ff.lib &: $(BUILD)/lewes_rpl/8_route.odb \
                                                                          $(BUILD)/lewes_rpl/8_route.spef $(CALIBRATE)
	@mkdir -p $(BUILD)/lewes_rpl/logs
	BUILD_ROOT=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(PYTHON) flow/calibrate_boundary.py \
	  --top-odb $(BUILD)/lewes_rpl/8_route.odb --top-spef $(BUILD)/lewes_rpl/8_route.spef $(CALIBRATE_ARGS) \
	  --out $(CALIBRATED_ROUTE) > $(BUILD)/lewes_rpl/logs/calibrate_route.log 2>&1 \
	  || { tail -n 20 $(BUILD)/lewes_rpl/logs/calibrate_route.log; exit 1; }
	@tail -n 2 $(BUILD)/lewes_rpl/logs/calibrate_route.log

CALIBRATED_8_route = $(CALIBRATED_CTS)
CALIBRATED_final   = $(CALIBRATED_ROUTE)

$(BUILD)/lewes_rpl/7_groute.odb: $(BUILD)/lewes_rpl/6_cts.odb flow/global_route.tcl $(TOP_FLOW) \
                                 $(CALIBRATED_CTS)/rpl_link_ss.lib
	$(call top_stage,flow/global_route.tcl,7_groute,PARTITION_LIB_DIR=$(CALIBRATED_CTS))

$(BUILD)/lewes_rpl/8_route.odb: $(BUILD)/lewes_rpl/7_groute.odb flow/detail_route.tcl $(TOP_FLOW) \
                                $(CALIBRATED_CTS)/rpl_link_ss.lib
	$(call top_stage,flow/detail_route.tcl,8_route,PARTITION_LIB_DIR=$(CALIBRATED_CTS))

$(BUILD)/lewes_rpl/8_route.spef $(BUILD)/lewes_rpl/final.spef: $(BUILD)/lewes_rpl/%.spef: $(BUILD)/lewes_rpl/%.odb \
                                                                flow/extract.tcl $(TOP_FLOW)
	$(call top_stage,flow/extract.tcl,extract_$*,STAGE=$* PARTITION_LIB_DIR=$(CALIBRATED_$*))

# The partition's ECO script serves the top unchanged: it repairs on the
# extracted parasitics and reroutes only the nets that changed. The top's
# second ECO then buffers the partition-pin nets and the clock-port loads
# over the slew limit and routes again, clear of the trunk, the nets that
# the first ECO's router ran too close to a trunk wire. It runs again on a
# pin without access (FLW-0139) and on a net that its own router left too
# close to the trunk (FLW-0172). A failed second ECO removes the first
# one's database, so that the stage is run again whole.
$(BUILD)/lewes_rpl/final.odb: $(BUILD)/lewes_rpl/8_route.odb $(BUILD)/lewes_rpl/8_route.spef \
                              flow/eco_rpl_link.tcl flow/eco_lewes_rpl.tcl flow/eco_route.tcl $(TOP_FLOW) \
                              $(CALIBRATED_ROUTE)/rpl_link_ss.lib
	$(call eco_attempts,lewes_rpl,$(STAGE_ENV) PARTITION_LIB_DIR=$(CALIBRATED_ROUTE) LEVEL=lewes_rpl \
	  TECH_BASE=$(TECH_DIR)/tech.tcl TECH_TCL=flow/tech_lewes_rpl.tcl $(OPENROAD) -no_init -exit flow/eco_rpl_link.tcl)
	@rm -f $(BUILD)/lewes_rpl/9_eco_fix.access_nets
	@for attempt in 1 2 3 4; do \
	  echo "second ECO of lewes_rpl, attempt $$attempt"; \
	  $(STAGE_ENV) PARTITION_LIB_DIR=$(CALIBRATED_ROUTE) LEVEL=lewes_rpl TECH_BASE=$(TECH_DIR)/tech.tcl \
	    TECH_TCL=flow/tech_lewes_rpl.tcl $(OPENROAD) -no_init -exit flow/eco_lewes_rpl.tcl > $(BUILD)/lewes_rpl/logs/9_eco_fix.log 2>&1 && exit 0; \
	  grep -q "FLW-0139\|FLW-0172" $(BUILD)/lewes_rpl/logs/9_eco_fix.log || break; \
	  cp $(BUILD)/lewes_rpl/logs/9_eco_fix.log $(BUILD)/lewes_rpl/logs/9_eco_fix.attempt$$attempt.log; \
	done; \
	tail -n 40 $(BUILD)/lewes_rpl/logs/9_eco_fix.log; rm -f $@; exit 1

$(BUILD)/lewes_rpl/8_route.def: $(BUILD)/lewes_rpl/8_route.odb
$(BUILD)/lewes_rpl/final.def: $(BUILD)/lewes_rpl/final.odb

# The partitions' layout comes from their routed GDS once it exists; until
# then they stay empty cells of the abstract, like the table SRAMs.
LINK_GDS = $(wildcard $(BUILD)/rpl_link/final.gds)

$(BUILD)/lewes_rpl/final.gds: $(BUILD)/lewes_rpl/final.def $(BUILD)/lewes_rpl/final.spef flow/stream_gds.py \
                              $(TECH_DIR)/tech.mk
	$(KLAYOUT_PY) flow/stream_gds.py --def $< --top lewes_rpl --tech $(TECH_KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS_lewes_rpl) $(ABSTRACT)/rpl_link.lef \
	  --gds $(TECH_CELL_GDS) $(LINK_GDS) \
	  --black-box $(TECH_MACROS_lewes_rpl) $(TECH_MACROS_rpl_link) $(if $(LINK_GDS),,rpl_link) \
	  --out $@ > $(BUILD)/lewes_rpl/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/lewes_rpl/logs/gds.log; exit 1; }

# Flat insertion and skew across both levels, from the routed stages
.PHONY: clock-report-lewes_rpl
clock-report-lewes_rpl: $(BUILD)/lewes_rpl/reports/7_groute.flat_clock $(BUILD)/lewes_rpl/reports/final.flat_clock

$(BUILD)/lewes_rpl/reports/7_groute.flat_clock: $(BUILD)/lewes_rpl/7_groute.odb flow/clock_report_lewes_rpl.tcl $(TOP_FLOW)
	$(call top_stage,flow/clock_report_lewes_rpl.tcl,clock_7_groute,STAGE=7_groute)

$(BUILD)/lewes_rpl/reports/final.flat_clock: $(BUILD)/lewes_rpl/final.spef flow/clock_report_lewes_rpl.tcl $(TOP_FLOW)
	$(call top_stage,flow/clock_report_lewes_rpl.tcl,clock_final,STAGE=final)

# Picture of the top's GDS with the partitions merged, below M5
$(BUILD)/lewes_rpl/final_gds.png: $(BUILD)/lewes_rpl/final.gds flow/render_gds.py
	$(KLAYOUT_PY) flow/render_gds.py $< $@
