# ==========================================================================
# checks.mk  Project checks beyond the sign-off command
# ==========================================================================

BUILD       ?= build
PYTHON      ?= python3
NUM_THREADS ?= 4
CHECKS      := $(BUILD)/checks

# Databases judged. Each defaults to the level's final database and may be
# pointed at an earlier checkpoint on the command line, for example
# DB_rpl_link=build/rpl_link/8_route.odb.
DB_rpl_link  ?= $(BUILD)/rpl_link/final.odb
DB_lewes_rpl ?= $(BUILD)/lewes_rpl/final.odb

# Flat timing reads the top's database with its SPEF and the partition's
# hand-off netlist and SPEF
SPEF_lewes_rpl ?= $(BUILD)/lewes_rpl/final.spef
HANDOFF_LINK   ?= $(BUILD)/rpl_link/handoff

.PHONY: checks check-scan-rpl_link check-scan-lewes_rpl check-xprop-rpl_link check-xprop-lewes_rpl \
        check-slvt check-ir check-flat-timing check-rc-fit rc-fit check-stage-margins check-views check-tests \
        stage-losses power-breakdown power-window

checks: check-scan-rpl_link check-scan-lewes_rpl check-xprop-rpl_link check-xprop-lewes_rpl \
        check-slvt check-ir check-flat-timing check-stage-margins check-views check-rc-fit check-trunk

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

check-scan-rpl_link:
	$(PYTHON) checks/scan_shift.py --level rpl_link --odb $(DB_rpl_link) \
	  --chains $(BUILD)/rpl_link/scan_chains.csv --threads $(NUM_THREADS) --out $(CHECKS)/scan_rpl_link

check-scan-lewes_rpl:
	$(PYTHON) checks/scan_shift.py --level lewes_rpl --odb $(DB_lewes_rpl) --partition-odb $(DB_rpl_link) \
	  --chains $(BUILD)/lewes_rpl/scan_chains.csv --threads $(NUM_THREADS) --out $(CHECKS)/scan_lewes_rpl

# --------------------------------------------------------------------------
# Control outputs after reset, four-state RTL simulation
# --------------------------------------------------------------------------

check-xprop-rpl_link check-xprop-lewes_rpl: check-xprop-%:
	$(PYTHON) checks/xprop.py --level $* --out $(CHECKS)/xprop_$*

# --------------------------------------------------------------------------
# SLVT share, utilization and IR-drop shares
# --------------------------------------------------------------------------

check-slvt:
	$(PYTHON) checks/cell_share.py --partition $(DB_rpl_link) --top $(DB_lewes_rpl)

# Each level's drop comes from the report.json of its sign-off run, or,
# where there is none, from the own estimate on its database
IR_SOURCES = $(foreach level,rpl_link lewes_rpl,$(if $(wildcard $(BUILD)/signoff/$(level)/report.json),,--odb $(level)=$(DB_$(level))))

check-ir:
	$(PYTHON) checks/ir_share.py $(IR_SOURCES) --out $(CHECKS)

# --------------------------------------------------------------------------
# Flat timing and clock tree across both levels
# --------------------------------------------------------------------------

FLAT_INPUTS = --top $(DB_lewes_rpl) --top-spef $(SPEF_lewes_rpl) --partition $(HANDOFF_LINK)/final.v

check-flat-timing:
	$(PYTHON) checks/flat_timing.py $(FLAT_INPUTS) --partition-spef '$(HANDOFF_LINK)/rpl_link_{corner}.spef' \
	  --out $(CHECKS)/flat

# --------------------------------------------------------------------------
# Wire R and C estimates against extraction
# --------------------------------------------------------------------------

# Estimates on each level's global-routed database, extraction of its
# routed one. rc-fit rewrites flow/layer_rc.tcl (partition) and
# flow/layer_rc_lewes_rpl.tcl (top), check-rc-fit judges them.
RC_INPUTS = --groute-db $(BUILD)/rpl_link/7_groute.odb --route-db $(BUILD)/rpl_link/8_route.odb \
            --spef $(BUILD)/rpl_link/8_route.spef --tech $(BUILD)/tech/tech.tcl --threads $(NUM_THREADS)
RC_INPUTS_TOP = --level lewes_rpl --groute-db $(BUILD)/lewes_rpl/7_groute.odb \
                --route-db $(BUILD)/lewes_rpl/8_route.odb --spef $(BUILD)/lewes_rpl/8_route.spef \
                --tech $(BUILD)/tech/tech.tcl --abstract $(BUILD)/rpl_link/abstract --threads $(NUM_THREADS)

rc-fit:
	$(PYTHON) flow/fit_rc.py fit $(RC_INPUTS) --rc flow/layer_rc.tcl --out $(CHECKS)/rc_fit
	$(PYTHON) flow/fit_rc.py fit $(RC_INPUTS_TOP) --rc flow/layer_rc_lewes_rpl.tcl --out $(CHECKS)/rc_fit_top

check-rc-fit:
	$(PYTHON) flow/fit_rc.py check $(RC_INPUTS) --out $(CHECKS)/rc_check
	$(PYTHON) flow/fit_rc.py check $(RC_INPUTS_TOP) --rc flow/layer_rc_lewes_rpl.tcl --out $(CHECKS)/rc_check_top

# The top's clock trunk against its extraction. trunk-fit rewrites
# flow/trunk_rc.tcl, check-trunk judges it.
trunk-fit:
	$(PYTHON) flow/fit_rc.py trunk $(RC_INPUTS_TOP) --trunk-rc flow/trunk_rc.tcl --out $(CHECKS)/trunk_fit

check-trunk:
	$(PYTHON) flow/fit_rc.py check-trunk $(RC_INPUTS_TOP) --out $(CHECKS)/trunk_check

# --------------------------------------------------------------------------
# Stage setup margins
# --------------------------------------------------------------------------

# Margins default to the stage scripts' own. A run made with others names
# them, for example MARGINS="--margin PLACE_SETUP_MARGIN=0".
MARGINS ?=

check-stage-margins:
	$(PYTHON) checks/stage_margins.py --reports rpl_link=$(BUILD)/rpl_link/reports \
	  --reports lewes_rpl=$(BUILD)/lewes_rpl/reports $(MARGINS)

# Setup that each endpoint loses between stages, register and port paths
# apart, from the endpoint tables of the stages (flow/endpoints.tcl)
stage-losses:
	$(PYTHON) checks/stage_losses.py --reports $(BUILD)/rpl_link/reports
	$(PYTHON) checks/stage_losses.py --reports $(BUILD)/lewes_rpl/reports

# --------------------------------------------------------------------------
# Power reports
# --------------------------------------------------------------------------

# Power by cell class, stage, repair, unit and flavour, from each level's
# sign-off power table and a dump of each stage's checkpoint, and power
# over the bench's measured window from the sign-off command's power check
POWER_STAGES = 3_scan 4_gplace 5_dplace 6_cts 7_groute 8_route final
POWER_DUMPS  = $(foreach level,$(LEVELS),$(foreach stage,$(POWER_STAGES),$(CHECKS)/power/$(level).$(stage).tsv))

$(CHECKS)/power/%.tsv: checks/cell_dump.tcl
	@mkdir -p $(@D)
	ODB=$(BUILD)/$(firstword $(subst ., ,$*))/$(lastword $(subst ., ,$*)).odb OUT=$@ \
	  openroad -no_init -exit checks/cell_dump.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

power-breakdown: $(POWER_DUMPS)
	for level in $(LEVELS); do \
	  $(PYTHON) checks/power_breakdown.py --level $$level --instances $(BUILD)/signoff/$$level/power/instances.tsv \
	    --dumps $(CHECKS)/power --out $(CHECKS)/power/$$level.rst --csv $(CHECKS)/power/$$level.csv || exit 1; \
	done

power-window:
	for level in $(LEVELS); do \
	  signoff run checks/power/$${level}_window.toml --only power --out $(CHECKS)/power_window/$$level || exit 1; \
	done

# --------------------------------------------------------------------------
# Hand-off views read back
# --------------------------------------------------------------------------

check-views: views
	$(KLAYOUT_PY) checks/check_views.py --build $(BUILD) --lyt $(TECH_KLAYOUT_TECH) --out $(CHECKS)/views

# --------------------------------------------------------------------------
# Each check seen to fail
# --------------------------------------------------------------------------

# Every run below must fail, and with the finding named, not on a missing
# input. The broken inputs are made from the current build.
BROKEN   = $(CHECKS)/broken
IR_CASES = tests/cases/ir_share

# The margin cases name their margins, so that they do not follow the flow's
MARGIN_CASES = tests/cases/stage_margins
CASE_MARGINS = --margin PLACE_SETUP_MARGIN=55 --margin CTS_SETUP_MARGIN=40 --margin GROUTE_SETUP_MARGIN=30 \
               --margin ECO_SETUP_MARGIN=0

check-tests: $(POWER_DUMPS)
	@mkdir -p $(BROKEN)
	ODB=$(DB_rpl_link) OUT_ODB=$(BROKEN)/chain.odb CHAINS=$(BUILD)/rpl_link/scan_chains.csv CHAIN=2 POSITION=200 \
	  openroad -no_init -exit checks/break_chain.tcl > $(BROKEN)/break_chain.log 2>&1
	! $(PYTHON) checks/scan_shift.py --level rpl_link --odb $(BROKEN)/chain.odb \
	  --chains $(BUILD)/rpl_link/scan_chains.csv --threads $(NUM_THREADS) --out $(BROKEN)/scan > $(BROKEN)/scan.log
	grep -q "^FAIL: chain 2: pattern expected after [0-9]* cycles.*, arrived after [0-9]*" $(BROKEN)/scan.log
	! $(PYTHON) checks/scan_shift.py --level rpl_link --odb $(BROKEN)/missing.odb \
	  --chains $(BUILD)/rpl_link/scan_chains.csv --out $(BROKEN)/scan_missing > $(BROKEN)/scan_missing.log
	grep -q "^FAIL: cannot run" $(BROKEN)/scan_missing.log
	grep -v 'core_down' $(BUILD)/lewes_rpl/scan_chains.csv > $(BROKEN)/chains_without_pair.csv
	! cmp -s $(BUILD)/lewes_rpl/scan_chains.csv $(BROKEN)/chains_without_pair.csv
	! $(PYTHON) checks/scan_shift.py --level lewes_rpl --odb $(DB_lewes_rpl) --partition-odb $(DB_rpl_link) \
	  --chains $(BROKEN)/chains_without_pair.csv --threads $(NUM_THREADS) --out $(BROKEN)/scan_pair > $(BROKEN)/scan_pair.log
	grep -q "^FAIL: storage cells without scan: u_reg_port.core_down" $(BROKEN)/scan_pair.log
	sed 's/adp_tx_replay <= 1.b0;/adp_tx_replay <= adp_tx_replay;/' rtl/rpl_ports.sv > $(BROKEN)/rpl_ports.sv
	! cmp -s rtl/rpl_ports.sv $(BROKEN)/rpl_ports.sv
	for level in rpl_link lewes_rpl; do \
	  ! $(PYTHON) checks/xprop.py --level $$level --out $(BROKEN)/xprop_$$level \
	    --replace rtl/rpl_ports.sv=$(BROKEN)/rpl_ports.sv > $(BROKEN)/xprop_$$level.log || exit 1; \
	  grep -q "^FAIL: adp0\?_tx_replay is x at" $(BROKEN)/xprop_$$level.log || exit 1; \
	done
	ODB=$(DB_rpl_link) OUT_ODB=$(BROKEN)/slvt.odb openroad -no_init -exit checks/swap_flavour.tcl \
	  > $(BROKEN)/swap_flavour.log 2>&1
	! $(PYTHON) checks/cell_share.py --partition $(BROKEN)/slvt.odb --top $(DB_lewes_rpl) > $(BROKEN)/slvt.log
	grep -q "^FAIL: rpl_link: SLVT is .* above 28%" $(BROKEN)/slvt.log
	! $(PYTHON) checks/ir_share.py --report rpl_link=$(IR_CASES)/partition_over.json \
	  --report lewes_rpl=$(IR_CASES)/top.json > $(BROKEN)/ir.log
	grep -q "^FAIL: VDD at rpl_link: 1.400%, above its share of 1%" $(BROKEN)/ir.log
	grep -q "^FAIL: VDD: the levels' drops add up to 3.300%, above 3%" $(BROKEN)/ir.log
	$(PYTHON) checks/ir_share.py --report rpl_link=$(IR_CASES)/partition_within.json \
	  --report lewes_rpl=$(IR_CASES)/top.json > $(BROKEN)/ir_within.log
	! $(PYTHON) checks/ir_share.py --report rpl_link=$(IR_CASES)/partition_within.json \
	  --report lewes_rpl=$(IR_CASES)/top_unparsed.json > $(BROKEN)/ir_unparsed.log
	grep -q "^FAIL: cannot run: .*drop/VDD gives no drop" $(BROKEN)/ir_unparsed.log
	$(PYTHON) checks/scale_net.py --spef $(SPEF_lewes_rpl) --pin u_link2:core_clk --total-ff 300 \
	  --out $(BROKEN)/slow_link2.spef > $(BROKEN)/scale_net.log
	! $(PYTHON) checks/flat_timing.py --top $(DB_lewes_rpl) --top-spef $(BROKEN)/slow_link2.spef \
	  --partition $(HANDOFF_LINK)/final.v --partition-spef '$(HANDOFF_LINK)/rpl_link_{corner}.spef' --corners ss \
	  --out $(BROKEN)/flat > $(BROKEN)/flat.log
	grep -q "^FAIL: ss: core_clk skew .* to u_link2/.*, above 100 ps" $(BROKEN)/flat.log
	! $(PYTHON) checks/flat_timing.py $(FLAT_INPUTS) --partition-spef $(BROKEN)/missing.spef \
	  --out $(BROKEN)/flat_missing > $(BROKEN)/flat_missing.log
	grep -q "^FAIL: cannot run: partition SPEF of ss .*missing.spef is missing" $(BROKEN)/flat_missing.log
	! $(PYTHON) flow/fit_rc.py check $(RC_INPUTS) --scale 0.7 --out $(BROKEN)/rc_scaled > $(BROKEN)/rc_scaled.log
	grep -q "^FAIL: checked global_routing: total net capacitance is 0\.[0-9]* of the extracted" $(BROKEN)/rc_scaled.log
	! $(PYTHON) flow/fit_rc.py check-trunk $(RC_INPUTS_TOP) --scale 0.7 --out $(BROKEN)/trunk_scaled > $(BROKEN)/trunk_scaled.log
	grep -q "^FAIL: checked: trunk resistance is 0\.[0-9]* of the extracted" $(BROKEN)/trunk_scaled.log
	$(PYTHON) checks/stage_margins.py --reports rpl_link=$(MARGIN_CASES)/within $(CASE_MARGINS) > $(BROKEN)/margins_within.log
	! $(PYTHON) checks/stage_margins.py --reports rpl_link=$(MARGIN_CASES)/short $(CASE_MARGINS) > $(BROKEN)/margins.log
	grep -q "^FAIL: rpl_link: global route margin proved short: the next stage consumed 35.1 ps of the 30 ps" $(BROKEN)/margins.log
	grep -q "^FAIL: rpl_link: WNS is -4.6 ps before the repair that follows the global route" $(BROKEN)/margins.log
	! $(PYTHON) checks/stage_margins.py --reports rpl_link=$(BROKEN)/no_reports $(CASE_MARGINS) > $(BROKEN)/margins_missing.log
	grep -q "^FAIL: cannot run: stage report .*5_dplace.timing.rpt is missing" $(BROKEN)/margins_missing.log
	sed 's/^\(  PIN\|  END\) reg_req$$/\1 reg_request/' $(BUILD)/lewes_rpl/handoff/lewes_rpl.lef > $(BROKEN)/lewes_rpl.lef
	! $(KLAYOUT_PY) checks/check_views.py --build $(BUILD) --lyt $(TECH_KLAYOUT_TECH) --level lewes_rpl --only lef \
	  --lef $(BROKEN)/lewes_rpl.lef --out $(BROKEN)/views > $(BROKEN)/views_lef.log
	grep -q "^FAIL: lewes_rpl: GDS label reg_req is no LEF pin" $(BROKEN)/views_lef.log
	grep -q "^FAIL: lewes_rpl: LEF pin reg_request has no GDS label on its shapes" $(BROKEN)/views_lef.log
	sed 's/get_ports {fab_ready}/get_ports {fab_ready fab_retry}/' $(BUILD)/rpl_link/handoff/rpl_link_func.sdc \
	  > $(BROKEN)/rpl_link_func.sdc
	! $(KLAYOUT_PY) checks/check_views.py --build $(BUILD) --lyt $(TECH_KLAYOUT_TECH) --level rpl_link --only sdc \
	  --sdc $(BROKEN)/rpl_link_func.sdc --out $(BROKEN)/views > $(BROKEN)/views_sdc.log
	grep -q "^FAIL: rpl_link func: .*fab_retry.* not found" $(BROKEN)/views_sdc.log
	sed '/max_clock_tree_path/,/}/ s/values("/values("1/' $(BUILD)/rpl_link/handoff/rpl_link_ss.lib \
	  > $(BROKEN)/rpl_link_ss.lib
	! cmp -s $(BUILD)/rpl_link/handoff/rpl_link_ss.lib $(BROKEN)/rpl_link_ss.lib
	! $(KLAYOUT_PY) checks/check_views.py --build $(BUILD) --lyt $(TECH_KLAYOUT_TECH) --level rpl_link --only liberty \
	  --corners ss --liberty $(BROKEN)/rpl_link_ss.lib --out $(BROKEN)/views > $(BROKEN)/views_liberty.log
	grep -q "^FAIL: rpl_link ss: core_clk max_clock_tree_path: Liberty 1[0-9]*\.[0-9] ps, own timing [0-9.]* ps" \
	  $(BROKEN)/views_liberty.log
	! $(PYTHON) checks/power_breakdown.py --level rpl_link --instances $(BROKEN)/missing.tsv \
	  --dumps $(CHECKS)/power > $(BROKEN)/power_missing.log 2>&1
	grep -q "^power_breakdown: .*missing.tsv is missing" $(BROKEN)/power_missing.log
	head -n 100 $(BUILD)/signoff/rpl_link/power/instances.tsv > $(BROKEN)/instances_short.tsv
	echo "not_an_instance	INVx1_ASAP7_75t_L	0	0	0	0" >> $(BROKEN)/instances_short.tsv
	! $(PYTHON) checks/power_breakdown.py --level rpl_link --instances $(BROKEN)/instances_short.tsv \
	  --dumps $(CHECKS)/power > $(BROKEN)/power_unknown.log 2>&1
	grep -q "^power_breakdown: 1 instances of the power table are in no dump" $(BROKEN)/power_unknown.log
	! $(PYTHON) checks/stage_losses.py --reports $(BROKEN)/no_reports > $(BROKEN)/losses_missing.log 2>&1
	grep -q "^stage_losses: .*5_dplace.endpoints.tsv is missing" $(BROKEN)/losses_missing.log
	@echo "check-tests: every broken input failed its check"
