BUILD ?= build
WORK := $(abspath $(BUILD))/flow
RESULTS := $(WORK)/results/asap7/uwb_analyzer/base
REPORTS := $(WORK)/reports/asap7/uwb_analyzer/base
LOGS := $(WORK)/logs/asap7/uwb_analyzer/base
STAMPS := $(WORK)/stamps

RTL_FILES ?= rtl/uwb_pkg.sv $(filter-out rtl/uwb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NUM_CORES := 8
TREE_GROUPS ?= 1
export TREE_GROUPS
TREE_SPINE ?= 1
export TREE_SPINE
TREE_INVERT ?= 0
export TREE_INVERT
TREE_GATE_SIZE ?= 0
export TREE_GATE_SIZE
TREE_SLVT ?= 1
export TREE_SLVT

# The platform sets its own list, so it is given here on make's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  RTL_FILES='$(abspath $(RTL_FILES))'
ORFS_LAYOUT := $(subst flow/config.mk,flow/config_layout.mk,$(ORFS))
OPENROAD := openroad -no_init -threads $(NUM_CORES)

FLOW_SETTINGS := flow/config.mk flow/synth_canonicalize.tcl flow/post_synth.tcl
FLOORPLAN_SOURCES := constraints/func.sdc flow/floorplan.py flow/post_floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl
PLACE_SOURCES := flow/post_global_place_skip_io.tcl flow/scan_insert.tcl flow/post_global_place.tcl flow/post_detail_place.tcl
REPORT_SOURCES := flow/report_timing.tcl flow/write_def.tcl flow/save_image.py
CTS_SOURCES := flow/config_layout.mk flow/pre_cts.tcl flow/clock_sinks.tcl flow/tree_groups.tcl flow/tree_spine.tcl flow/post_cts.tcl flow/leaf_split.tcl \
  flow/tree_vt.tcl flow/cts_trim.tcl flow/gate_enable_report.tcl constraints/func.sdc
SHIFT_HOLD_SOURCES := flow/shift_hold.tcl flow/shift_session.tcl constraints/shift.sdc
GRT_SOURCES := flow/pre_global_route.tcl flow/post_global_route.tcl flow/gate_enable_report.tcl
ECO_SOURCES := flow/eco_hold.tcl flow/shift_session.tcl flow/eco_vt.tcl scripts/timing_session.tcl constraints/func.sdc \
  constraints/shift.sdc

.PHONY: synth floorplan place cts grt route final handoff hold-share hold-typical clock-segments signoff layout-checks scan-shift ci-flow clean-flow FORCE test function four-state scan-shift lanes-regression early ci own-checks-negative

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(WORK)/place_timing.txt $(WORK)/place.png
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds $(WORK)/final.png

# CONTENT STAMPS
# A stage's stamp is rewritten only when the content of its inputs changes, so dates of the sources never
# start a stage. Paths inside the build folder are written from the folder down, so that a build folder read
# from another place or clone keeps its stamps.
define write_stamp
	@mkdir -p $(STAMPS)
	@{ $(1); } | sed 's|$(WORK)/||g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call write_stamp,{ sha256sum $(RTL_FILES) $(FLOW_SETTINGS); echo '$(DONT_USE_CELLS)'; })

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call write_stamp,sha256sum $(STAMPS)/synth.sum $(RESULTS)/1_2_yosys.v $(FLOORPLAN_SOURCES))

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,sha256sum $(STAMPS)/floorplan.sum $(PLACE_SOURCES))

$(STAMPS)/place_report.sum: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,sha256sum $(STAMPS)/place.sum $(REPORT_SOURCES))

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,{ sha256sum $(STAMPS)/place.sum $(CTS_SOURCES); echo 'TREE_GROUPS=$(TREE_GROUPS)'; echo 'TREE_SPINE=$(TREE_SPINE)'; \
	  echo 'TREE_INVERT=$(TREE_INVERT) TREE_GATE_SIZE=$(TREE_GATE_SIZE) TREE_SLVT=$(TREE_SLVT)'; })

$(STAMPS)/shift_hold.sum: $(RESULTS)/4_1_cts.odb FORCE
	$(call write_stamp,sha256sum $(STAMPS)/cts.sum $(SHIFT_HOLD_SOURCES))

$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,sha256sum $(STAMPS)/hold.sum $(GRT_SOURCES))

$(STAMPS)/grt_hold.sum: $(RESULTS)/5_1_1_grt.odb FORCE
	$(call write_stamp,{ sha256sum $(STAMPS)/grt.sum $(HOLD_SOURCES); echo '$(HOLD_GRT_MARGIN) $(HOLD_GRT_ROOM) $(HOLD_GRT_GUARD) $(HOLD_GRT_SLEW_MARGIN) $(HOLD_GRT_SESSIONS)'; })

$(STAMPS)/eco.sum: FORCE
	$(call write_stamp,{ sha256sum $(ECO_SOURCES); echo 'HOLD_ECO=$(HOLD_ECO) VT_ECO=$(VT_ECO) $(VT_SETUP_MARGIN) $(VT_SESSIONS)'; })

# SYNTHESIS
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "Number of cells|Chip area" $(REPORTS)/synth_stat.txt | tail -2

# FLOORPLAN
# Synthesis takes only the clock period from the constraints (ABC_CLOCK_PERIOD_IN_PS), so new constraints
# restart the flow here
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	cp constraints/func.sdc $(RESULTS)/1_synth.sdc
	$(OPENROAD) -python -exit flow/floorplan.py --synth-odb $(RESULTS)/1_synth.odb --out $(WORK)/floorplan
	$(ORFS) do-floorplan

# PLACEMENT
# Global placement stands alone, so CI can stop there; timing repair follows in detailed placement.
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
# The shift constraints cannot be read over the functional ones in one session, so shift-mode hold is
# repaired in a step of its own on the built tree. The platform's run target pipes the tool through tee,
# so the step is judged by the database it writes.
$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts.sum
	$(ORFS_LAYOUT) do-4_1_cts

$(RESULTS)/4_2_shift_hold.odb: $(STAMPS)/shift_hold.sum
	rm -f $@
	cp constraints/shift.sdc $(RESULTS)/4_shift.sdc
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -s $@

# HOLD
# flow/eco_hold.tcl, one corner and one mode a session: with the slow and fast corners loaded together,
# OpenSTA gives the divided clock the other corner's latency up to its divider. The fast corner goes first,
# then the slow one, in each mode, and a last session legalizes the new cells alone; global routing follows.
# The sessions use placement parasitics with the clock wires at M5's resistance, as the tree step does, and the
# margins cover the change from that estimate to the extracted result: about 17 ps a sink at SS in the tree
# trials (runs/cts-balance.rst), and at FF that figure scaled by the FF-to-SS ratio of clock insertion (444.7
# to 735.0 ps in full-3), with a few picoseconds on each. Sessions on global-route parasitics after global routing were tried first:
# the FF session on full-3 was still working through 13,867 endpoints after 4,897 buffers, and a session that
# routed the design globally again, without the platform's pin access step, took full-3's setup at SS from
# -1.8 to -122.2 ps (runs/full-4.rst). ECO_SETUP_DERATE slows the data paths of a fast-corner session by the
# slow-to-fast ratio of clock insertion (about 1.55 on full-1), so that no hold buffer costs slow-corner setup.
# Run full-4 repaired to 20 ps at SS and 12 ps at FF and ended at -9.2 ps at SS and -13.0 ps at FF once extracted
# (runs/full-4.rst). Of its 41 FF misses, 29 started at clk_cfg registers of the register file, the worst of them
# into clk_adc registers of u_finger_search, which lost up to 24 ps from the placement estimate: the two trees are
# estimated apart. The clk_adc-to-clk_cfg
# and clk_cfg-to-clk_adc paths are therefore repaired with a hold uncertainty of HOLD_EXCHANGE in the functional
# sessions (the constraints' 8 ps and 14 more), the rest to HOLD_MARGIN_FF at FF, which covers full-4's other
# losses at FF (up to 17 ps) but for one scan-stitch path that lost 25 ps, and to HOLD_MARGIN_SS at SS, full-4's
# worst loss at SS (29.2 ps) and 3 ps. A uniform 28 ps at FF took 18,145 cells on full-4's database (+7.5% of
# cell area, about 11% hold share) and 20 ps with the exchange uncertainty 14,362 (+5.9%); 18 ps keeps the share
# under the 10% target with room for the macros' delay cells.
# In shift mode hold is repaired from the functional inputs too, except into the endpoints whose functional setup
# slack at SS, in the functional SS session, is below HOLD_ENDPOINT_ROOM. Run full-4 missed shift hold by 95.0 ps
# from rst_host_n and by up to 21.6 ps at FF from the AXI4-Lite inputs; with the FF margin that takes about 40 ps
# at FF there, about 65 ps at SS by the FF-to-SS ratio of 1.6, and those endpoints had 150 to 190 ps of functional
# setup slack at SS in full-4's SS session. Endpoints with less keep their shift-mode hold misses.
HOLD_SOURCES := flow/eco_hold.tcl flow/shift_session.tcl constraints/func.sdc constraints/shift.sdc
HOLD_MARGIN_SS := 32
HOLD_MARGIN_FF := 18
HOLD_EXCHANGE := 22
HOLD_ENDPOINT_ROOM := 100
HOLD_SESSIONS := func:FF func:SS shift:FF shift:SS
HOLD := $(RESULTS)/4_3_hold

$(STAMPS)/hold.sum: $(RESULTS)/4_2_shift_hold.odb FORCE
	$(call write_stamp,{ sha256sum $(STAMPS)/shift_hold.sum $(HOLD_SOURCES); echo '$(HOLD_MARGIN_SS) $(HOLD_MARGIN_FF) $(HOLD_EXCHANGE) $(HOLD_ENDPOINT_ROOM) $(HOLD_SESSIONS)'; })

$(RESULTS)/4_cts.odb: $(STAMPS)/hold.sum
	rm -f $(HOLD)* $@
	in=$(RESULTS)/4_2_shift_hold.odb; \
	for session in $(HOLD_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; out=$(HOLD)_$${mode}_$$corner.odb; \
	  derate=; margin=$(HOLD_MARGIN_SS); if [ $$corner = FF ]; then derate=1.6; margin=$(HOLD_MARGIN_FF); fi; \
	  shift=0; if [ $$mode = shift ]; then shift=1; fi; \
	  write=0; if [ $$session = func:SS ]; then write=1; fi; \
	  exchange=; if [ $$mode = func ]; then exchange=$(HOLD_EXCHANGE); fi; \
	  $(ECO_RUN) HOLD_SLACK_MARGIN=$$margin ECO_NEW=$(HOLD)_cells.txt ECO_STEP=repair ECO_EXCHANGE_HOLD=$$exchange \
	    ECO_ENDPOINTS=$(HOLD)_endpoints.txt ECO_WRITE_ENDPOINTS=$$write ECO_ENDPOINT_ROOM=$(HOLD_ENDPOINT_ROOM) \
	    ECO_PARASITICS=placement ECO_CORNER=$$corner ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    ECO_SETUP_DERATE=$$derate ECO_SKIP_PORTS=$$shift ECO_OPEN_GATES=$$shift ECO_IN=$$in ECO_OUT=$$out \
	    $(OPENROAD) -exit flow/eco_hold.tcl > $(LOGS)/4_3_hold_$${mode}_$$corner.log 2>&1 || exit 1; \
	  test -s $$out || exit 1; in=$$out; \
	done; \
	$(ECO_RUN) ECO_NEW=$(HOLD)_cells.txt ECO_STEP=legalize ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_IN=$$in ECO_OUT=$@ $(OPENROAD) -exit flow/eco_hold.tcl > $(LOGS)/4_3_hold_legalize.log 2>&1 || exit 1
	grep -h "^eco:" $(LOGS)/4_3_hold_*.log
	test -s $@

# ROUTING
# The platform's repair after global routing is replaced by flow/post_global_route.tcl, which repairs setup
# only, and flow/pre_global_route.tcl sets each layer's capacity. The settings stay out of config_layout.mk
# so that the tree is not rebuilt for them.
$(RESULTS)/5_1_1_grt.odb: $(STAMPS)/grt.sum
	rm -f $@ $(RESULTS)/5_1_grt.odb
	$(ORFS_LAYOUT) SKIP_INCREMENTAL_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_global_route.tcl \
	  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/post_global_route.tcl do-5_1_grt
	mv $(RESULTS)/5_1_grt.odb $@

# HOLD ON THE GLOBAL ROUTES
# flow/eco_hold.tcl once more, one corner and one mode a session, on parasitics estimated from the global routes,
# which read closer to the extracted result than the placement estimate: in run full-5 the last FF hold miss,
# u_result_fifo/g_entry[2].data_q[54] SI, read 18 ps on placement parasitics, 0.5 ps on the global routes and
# -0.4 ps once extracted, and no FF endpoint among the 15 worst of each mode lost more than 5.6 ps from the
# global routes to the extracted result (runs/full-5.rst). Each session repairs hold to HOLD_GRT_MARGIN at FF
# and at TT, legalizes the new cells with every other cell locked and routes their nets globally again in the
# same session, so the next session and the detailed router read those routes. The fast sessions slow their
# data paths by the slow-to-fast ratio as in the hold stage (1.6 at FF, 1.3 at TT), and shift-mode sessions
# leave the functional inputs alone into endpoints with less than HOLD_GRT_ROOM ps of functional setup slack at
# SS, from the hold stage's list: a repair to 8 ps at FF costs about 13 ps at SS.
#
# The first session, guard:SS, repairs nothing: it lists the nets whose drivers have less than HOLD_GRT_GUARD ps
# of functional setup slack at SS, and the hold sessions leave those nets alone, since the fast sessions' derate
# does not scale the clock skew into the clock gates (flow/eco_hold.tcl). 100 ps covers the largest delay that
# one repair cell added at SS in run full-6 (58.5 ps) with the SS session's 16.7 ps of slack to spare. On run
# full-6's global routes the guard listed 4,670 of 107,654 nets, and the FF session still repaired functional
# hold from -6.0 to +4.7 ps with 25 cells while SS setup stayed at +16.7 ps.
# The last sessions, design:SS and design:FF, repair slew and capacitance: the hold sessions insert cells after
# the global routing step's own repair, and run full-6's sign-off run read 17 pins over the slew limit at SS.
# Slew is repaired to HOLD_GRT_SLEW_MARGIN percent inside the limit. With 10%, in one session at SS, run full-10
# still read 21 pins of two u_result_reader select nets at 0.3263 ns at SS and 0.3292 ns at FF once extracted,
# against 0.32 ns: those pins read at most 0.288 ns on the global routes at SS, so the estimate fell at least 13%
# short of the extracted slew, and FF, which reads worse there, was not repaired at all.
HOLD_GRT_MARGIN := 8
HOLD_GRT_ROOM := 30
HOLD_GRT_GUARD := 100
HOLD_GRT_SLEW_MARGIN := 20
HOLD_GRT_SESSIONS := guard:SS func:FF shift:FF func:TT shift:TT design:SS design:FF
GRT_HOLD := $(RESULTS)/5_1_2_hold

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt_hold.sum
	rm -f $(GRT_HOLD)* $@
	in=$(RESULTS)/5_1_1_grt.odb; \
	for session in $(HOLD_GRT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; out=$(GRT_HOLD)_$${mode}_$$corner.odb; \
	  derate=1.6; if [ $$corner = TT ]; then derate=1.3; fi; if [ $$corner = SS ]; then derate=; fi; \
	  shift=0; if [ $$mode = shift ]; then shift=1; fi; \
	  sdc=$$mode; repair=hold; \
	  if [ $$mode = guard ]; then sdc=func; repair=none; fi; \
	  if [ $$mode = design ]; then sdc=func; repair=design; derate=; fi; \
	  $(ECO_RUN) HOLD_SLACK_MARGIN=$(HOLD_GRT_MARGIN) ECO_NEW=$(GRT_HOLD)_cells.txt ECO_STEP=repair \
	    ECO_ENDPOINTS=$(HOLD)_endpoints.txt ECO_ENDPOINT_ROOM=$(HOLD_GRT_ROOM) ECO_REPAIR=$$repair \
	    ECO_SLEW_MARGIN=$(HOLD_GRT_SLEW_MARGIN) \
	    ECO_GUARD=$(GRT_HOLD)_guard.txt ECO_GUARD_ROOM=$(HOLD_GRT_GUARD) \
	    ECO_PARASITICS=global ECO_CORNER=$$corner ECO_SDC=$(CURDIR)/constraints/$$sdc.sdc \
	    ECO_SETUP_DERATE=$$derate ECO_SKIP_PORTS=$$shift ECO_OPEN_GATES=$$shift ECO_IN=$$in ECO_OUT=$$out \
	    $(OPENROAD) -exit flow/eco_hold.tcl > $(LOGS)/5_1_2_hold_$${mode}_$$corner.log 2>&1 || exit 1; \
	  test -s $$out || exit 1; in=$$out; \
	done; \
	cp $$in $@
	grep -h "^eco:" $(LOGS)/5_1_2_hold_*.log

$(RESULTS)/5_2_1_droute.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_LAYOUT) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# HOLD REPAIR ON THE ROUTED DATABASE
# flow/eco_hold.tcl, one corner and one mode a session (slow first, so that the fast sessions see its
# buffers), then one session that legalizes the new cells and routes their nets; its result takes the place
# of the router's for the platform's fill step. ECO_SETUP_DERATE is the slow-to-fast ratio of clock insertion
# delay on the full-1 global-route database (clk_adc 744.6 / 487.3 ps, clk_cfg 593.3 / 375.9 ps, about 1.55),
# rounded up.
# The stage is off by default. In run full-3 its routing session read 1,161,855 route guides, far more than its
# 4,613 stripped nets have, counted 1,164,407 violations at 30% of the router's first pass and passed 41 GB, so
# it was stopped. HOLD_ECO=1 runs it; HOLD_ECO=0 hands the router's database to the fill step unchanged.
HOLD_ECO ?= 0
ECO := $(RESULTS)/5_2_eco
ECO_RUN = FLOW_DIR=$(CURDIR)/flow DONT_USE_CELLS='$(DONT_USE_CELLS)' HOLD_SLACK_MARGIN=5 \
  CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 ECO_SPEF=$(ECO).spef ECO_NEW=$(ECO)_cells.txt
ECO_SESSIONS := setup:SS hold:SS hold:FF shift:SS shift:FF

# FLAVOUR SWAP ON THE ROUTED DATABASE
# flow/eco_vt.tcl, on by default: LVT cells on the data paths of endpoints with less than VT_SETUP_MARGIN ps of
# setup slack at SS take their SLVT twins, which share footprint and pins, so no wire changes; then each fast and
# typical session in both modes puts a swapped cell back to LVT where it lies on a path that misses hold. Between
# them, the slew sessions at SS and FF give the LVT driver of each net over the slew limit its SLVT twin. Its
# result takes the place of the router's (or the hold ECO's) for the platform's fill step. The margin covers the
# difference between the flow's extraction before fill and sign-off's, which read the same TT hold in full-5.
VT_ECO ?= 1
VT_SETUP_MARGIN := 10
VT := $(RESULTS)/5_2_vt
VT_SESSIONS := extract:SS:func setup:SS:func slew:SS:func slew:FF:func hold:FF:func hold:FF:shift hold:TT:func hold:TT:shift

$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum $(RESULTS)/5_2_1_droute.odb
	rm -f $(ECO)* $(VT)* $(RESULTS)/5_2_route.odb
	if [ "$(HOLD_ECO)" = 0 ]; then cp $(RESULTS)/5_2_1_droute.odb $(RESULTS)/5_2_route.odb; else \
	in=$(RESULTS)/5_2_1_droute.odb; \
	for session in $(ECO_SESSIONS); do \
	  kind=$${session%:*}; corner=$${session#*:}; out=$(ECO)_$${kind}_$$corner.odb; \
	  mode=func; repair=hold; if [ $$kind = shift ]; then mode=shift; elif [ $$kind = setup ]; then repair=setup; fi; \
	  derate=; if [ $$corner = FF ]; then derate=1.6; fi; \
	  skip_ports=0; if [ $$mode = shift ]; then skip_ports=1; fi; \
	  $(ECO_RUN) ECO_STEP=repair ECO_REPAIR=$$repair ECO_CORNER=$$corner ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    ECO_SETUP_DERATE=$$derate ECO_SKIP_PORTS=$$skip_ports ECO_OPEN_GATES=$$skip_ports ECO_IN=$$in ECO_OUT=$$out \
	    $(OPENROAD) -exit flow/eco_hold.tcl > $(LOGS)/5_2_eco_$${kind}_$$corner.log 2>&1 || exit 1; \
	  test -s $$out || exit 1; in=$$out; \
	done; \
	$(ECO_RUN) ECO_STEP=route ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_IN=$$in ECO_OUT=$(RESULTS)/5_2_route.odb \
	  ECO_DRC=$(REPORTS)/5_2_eco_drc.rpt \
	  $(OPENROAD) -exit flow/eco_hold.tcl > $(LOGS)/5_2_eco_route.log 2>&1 || exit 1; \
	grep -h "^eco:" $(LOGS)/5_2_eco_*.log; fi
	test -s $(RESULTS)/5_2_route.odb
	if [ "$(VT_ECO)" = 1 ]; then \
	in=$(RESULTS)/5_2_route.odb; \
	for session in $(VT_SESSIONS); do \
	  step=$${session%%:*}; rest=$${session#*:}; corner=$${rest%%:*}; mode=$${rest#*:}; \
	  out=$(VT)_$${step}_$${mode}_$$corner.odb; open=0; if [ $$mode = shift ]; then open=1; fi; \
	  FLOW_DIR=$(CURDIR)/flow ECO_STEP=$$step ECO_CORNER=$$corner ECO_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    ECO_OPEN_GATES=$$open ECO_SPEF=$(VT).spef ECO_NEW=$(VT)_cells.txt ECO_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
	    ECO_IN=$$in ECO_OUT=$$out $(OPENROAD) -exit flow/eco_vt.tcl > $(LOGS)/5_2_vt_$${step}_$${mode}_$$corner.log 2>&1 \
	    || exit 1; \
	  if [ $$step != extract ]; then test -s $$out || exit 1; in=$$out; fi; \
	done; \
	cp $$in $(RESULTS)/5_2_route.odb; \
	grep -h "^eco:" $(LOGS)/5_2_vt_*.log; fi
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc

# FINISHING
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS_LAYOUT) do-finish do-gds

# HAND-OFF
# Everything the top-level owner takes, in one folder with a manifest: layout, netlist, parasitics, scan chains,
# constraints of both modes with nothing sourced from outside, the abstract and the functional timing views at
# SS, TT and FF, and timing reports by corner and mode. Each timing view and report is written in a session of
# its own: with two corners loaded, the fast view takes the slow corner's clock to output and hides hold misses
# at the top level. RUN names the run that made the results.
HANDOFF := $(BUILD)/handoff

ifneq ($(filter handoff hold-share hold-typical clock-segments,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error give the name of the run that made the results, as in make handoff RUN=full-4)
endif
endif

handoff: $(RESULTS)/6_final.gds
	python3 scripts/handoff.py --results $(RESULTS) --run $(RUN) --record $(WORK)/scan_chains.txt --out $(HANDOFF) \
	  --jobs 4

# HOLD REPORTS
# Hold-buffer share of standard-cell area and hold at TT in both modes, on the final database of the run named
# by RUN; each report is written to runs/ and the target fails where the report misses its target. The TT
# report is compared with the sign-off command's TT sessions where its run folder is there (HOLD_SIGNOFF).
HOLD_SIGNOFF ?= $(BUILD)/signoff/full

hold-share: $(RESULTS)/6_final.gds
	python3 scripts/hold_reports.py share --db $(RESULTS)/6_final.odb --run $(RUN) --out runs/hold-share-$(RUN).txt

hold-typical: $(RESULTS)/6_final.gds
	python3 scripts/hold_reports.py typical --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --run $(RUN) \
	  --out runs/hold-typical-$(RUN).txt --work $(BUILD)/hold_typical \
	  $(if $(wildcard $(HOLD_SIGNOFF)/timing),--signoff $(HOLD_SIGNOFF))

# CLOCK TREE SEGMENTS
# Arrivals per segment of the specification's tree budget at SS, TT and FF on the final database of the run named
# by RUN, with each clock's insertion delay and skew, written to runs/clock-segments-RUN.txt. The target fails where
# an insertion delay or skew misses its limit or a figure can't be measured. A segment over its budget is listed as
# a miss and fails the target only through the insertion or skew it feeds. SEGMENTS_BUILD names the build folder
# whose results are read, this one by default. The target starts no flow stage, so a missing database fails it.
SEGMENTS_BUILD ?= $(BUILD)
SEGMENTS_RESULTS = $(abspath $(SEGMENTS_BUILD))/flow/results/asap7/uwb_analyzer/base

clock-segments:
	python3 scripts/clock_segments.py --db $(SEGMENTS_RESULTS)/6_final.odb --spef $(SEGMENTS_RESULTS)/6_final.spef \
	  --run $(RUN) --out runs/clock-segments-$(RUN).txt --work $(BUILD)/clock_segments

$(WORK)/final.png: $(RESULTS)/6_final.gds
	DB=$(RESULTS)/6_final.odb DEF=$(WORK)/final.def $(OPENROAD) -exit flow/write_def.tcl > $(WORK)/final_def.log
	klayout -zz -r flow/save_image.py -rd def_file=$(WORK)/final.def -rd image_file=$@

$(WORK)/place_timing.txt: $(STAMPS)/place_report.sum
	RESULTS=$(RESULTS) $(OPENROAD) -exit flow/report_timing.tcl | tee $@.log
	mv $@.log $@

$(WORK)/place.png: $(STAMPS)/place_report.sum
	DB=$(RESULTS)/3_place.odb DEF=$(WORK)/place.def $(OPENROAD) -exit flow/write_def.tcl > $(WORK)/place_def.log
	klayout -zz -r flow/save_image.py -rd def_file=$(WORK)/place.def -rd image_file=$@

# CI
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply, then holds the placed design to the floorplan and scan targets.
ci-flow: $(RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  MODE=$$mode RESULTS=$(RESULTS) DB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) -exit flow/ci_checks.tcl > $(WORK)/ci_$$mode.log 2>&1 \
	    || { grep -E "^ci: FAIL|rror" $(WORK)/ci_$$mode.log; exit 1; }; \
	  if sed -n '/^ci: constraints/,$$p' $(WORK)/ci_$$mode.log | grep -E "(WARNING|ERROR) STA-"; then \
	    echo "ci-flow: $$mode constraints name objects that do not exist"; exit 1; fi; \
	  grep -E "^ci:" $(WORK)/ci_$$mode.log; \
	done
	$(OPENROAD) -python -exit scripts/check_floorplan.py --synth-odb $(RESULTS)/1_synth.odb \
	  --placed-odb $(RESULTS)/3_3_place_gp.odb --floorplan $(WORK)/floorplan/floorplan.json \
	  --chains $(WORK)/scan_chains.txt --config flow/config.mk > $(WORK)/ci_floorplan.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL)" $(WORK)/ci_floorplan.log; exit $$status

clean-flow:
	rm -rf $(WORK)

# OWN CHECKS
# The testbench, mutants and the rest of the function checks are the sign-off command's own.
test function:
	signoff run signoff/uwb_analyzer.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

four-state:
	python3 tests/four_state/run.py --build $(BUILD)/four_state

# The chains are flushed on the final database's netlist
scan-shift: $(RESULTS)/6_final.gds
	python3 tests/scan_shift/scan_shift.py --odb $(RESULTS)/6_final.odb --chains $(WORK)/scan_chains.txt \
	  --build $(BUILD)/scan_shift

layout-checks: $(RESULTS)/6_final.gds
	python3 scripts/layout_checks.py --db $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  --out $(BUILD)/layout_checks --threads $(NUM_CORES)

# Each own check on a bad input made from this build's flow results, where it must fail for the expected reason.
# It starts no flow stage, so a missing result fails the run.
own-checks-negative:
	python3 tests/negative/run.py --results $(RESULTS) --work $(WORK) --build $(BUILD)/negative --threads 4

lanes-regression:
	LANES_RUNS="+test=workload +case=workload;+test=phr_rate" scripts/lanes_regression.sh 24 48

early: $(RESULTS)/3_place.odb
	signoff run signoff/uwb_analyzer.toml --early $(RESULTS)/3_place.odb --out $(BUILD)/signoff/early

ci:
	.ci/run

# SIGN-OFF
# Every result from the sources to GDS, then the command and the project's own checks. Each check runs even
# when one before it failed, and the target fails if any did.
signoff: $(RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/uwb_analyzer.toml -j 8 --record --out $(BUILD)/signoff/full > $(BUILD)/signoff/full.log 2>&1 || status=1; \
	tail -n 60 $(BUILD)/signoff/full.log; \
	grep -qE "^SIGNOFF (PASS|OPEN)" $(BUILD)/signoff/full.log || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	if [ -n "$(RUN)" ]; then $(MAKE) --no-print-directory hold-share hold-typical clock-segments || status=1; fi; \
	$(OPENROAD) -python -exit scripts/check_floorplan.py --synth-odb $(RESULTS)/1_synth.odb \
	  --placed-odb $(RESULTS)/3_3_place_gp.odb --floorplan $(WORK)/floorplan/floorplan.json \
	  --chains $(WORK)/scan_chains.txt --config flow/config.mk || status=1; \
	exit $$status
