# ------------------------------------------------------------------
# backend.mk  Scan, clock tree, routing, hand-off views and checks
# ------------------------------------------------------------------

BACKEND_THREADS ?= 8
BACKEND_ENV     := $(FLOW_ENV) BACKEND_THREADS=$(BACKEND_THREADS)
FINAL           := $(BUILD)/final
CORNERS         := slow fast

KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: images scan spares cts route eco eco-clock finish spef views gds handoff \
        check-shift check-xprop check-slvt check-refill check-clock check-spares check-stacks check-stacks-selftest checks check-selftest

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

$(BUILD)/stamps/scan.sha256: $(BUILD)/placed.odb flow/scan.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/scan.odb $(BUILD)/scan_chains.txt $(BUILD)/scan.v &: $(BUILD)/stamps/scan.sha256
	$(BACKEND_ENV) $(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 \
	    || { tail -20 $(BUILD)/scan.log; exit 1; }
	grep "^scan:" $(BUILD)/scan.log

scan: $(BUILD)/scan.odb

# ------------------------------------------------------------------
# Spare cells and revision cells
# ------------------------------------------------------------------

$(BUILD)/stamps/spares.sha256: $(BUILD)/scan.odb flow/spares.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(BUILD)/spares.odb: $(BUILD)/stamps/spares.sha256
	$(BACKEND_ENV) $(OPENROAD) flow/spares.tcl > $(BUILD)/spares.log 2>&1 \
	    || { tail -20 $(BUILD)/spares.log; exit 1; }
	grep "^spares:" $(BUILD)/spares.log

spares: $(BUILD)/spares.odb

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

$(BUILD)/stamps/cts.sha256: $(BUILD)/spares.odb flow/cts.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts.sha256
	$(BACKEND_ENV) $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 \
	    || { tail -20 $(BUILD)/cts.log; exit 1; }

cts: $(BUILD)/cts.odb

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

$(BUILD)/stamps/route.sha256: $(BUILD)/cts.odb flow/route.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(BUILD)/routed.odb: $(BUILD)/stamps/route.sha256
	$(BACKEND_ENV) $(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 \
	    || { tail -20 $(BUILD)/route.log; exit 1; }
	cat $(BUILD)/reports/route_summary.rpt

route: $(BUILD)/routed.odb

# ------------------------------------------------------------------
# Routed-database ECO
# ------------------------------------------------------------------

$(BUILD)/stamps/eco_extract.sha256: $(BUILD)/routed.odb flow/extract.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(BUILD)/eco/routed_%.spef: $(BUILD)/stamps/eco_extract.sha256
	mkdir -p $(@D)
	$(BACKEND_ENV) CORNER=$* EXTRACT_DB=$(BUILD)/routed.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl \
	    > $(BUILD)/eco/extract_$*.log 2>&1 || { tail -20 $(BUILD)/eco/extract_$*.log; exit 1; }

# Timing repairs, one corner a session: the steps in order, each replaying
# the change lists of the steps before it (flow/eco_repair.tcl)
ECO_STEPS   := slow fast slow_check
ECO_LISTS   := $(foreach step,$(ECO_STEPS),$(BUILD)/eco/changes_$(step).txt)
ECO_INPUTS  := $(BUILD)/routed.odb flow/eco_repair.tcl flow/eco_common.tcl flow/eco_changes.txt $(COMMON_TCL) $(SDC_FILES)

$(BUILD)/stamps/eco_slow.sha256: $(ECO_INPUTS) $(BUILD)/eco/routed_slow.spef FORCE
	$(stamp)
$(BUILD)/stamps/eco_fast.sha256: $(ECO_INPUTS) $(BUILD)/eco/routed_fast.spef $(BUILD)/eco/changes_slow.txt FORCE
	$(stamp)
$(BUILD)/stamps/eco_slow_check.sha256: $(ECO_INPUTS) $(BUILD)/eco/routed_slow.spef $(BUILD)/eco/changes_slow.txt \
        $(BUILD)/eco/changes_fast.txt FORCE
	$(stamp)

# The step's own list and figures; REPLAY is the lists of the steps before it
$(BUILD)/eco/changes_slow.txt:       REPLAY :=
$(BUILD)/eco/changes_fast.txt:       REPLAY := $(BUILD)/eco/changes_slow.txt
$(BUILD)/eco/changes_slow_check.txt: REPLAY := $(BUILD)/eco/changes_slow.txt $(BUILD)/eco/changes_fast.txt

$(BUILD)/eco/changes_%.txt: $(BUILD)/stamps/eco_%.sha256
	$(BACKEND_ENV) ECO_STEP=$* ECO_REPLAY="$(REPLAY)" ECO_CHANGES=$@ ECO_FIGURES=$(BUILD)/eco/figures_$*.txt \
	    ECO_SUMMARY=$(BUILD)/eco/summary_$*.txt $(OPENROAD) flow/eco_repair.tcl > $(BUILD)/eco/repair_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/eco/repair_$*.log; exit 1; }
	cat $(BUILD)/eco/summary_$*.txt

$(BUILD)/stamps/eco.sha256: $(BUILD)/routed.odb $(ECO_LISTS) flow/eco.tcl flow/eco_common.tcl flow/hold_wires.tcl \
        flow/eco_changes.txt \
        $(COMMON_TCL) FORCE
	$(stamp)

$(BUILD)/eco.odb: $(BUILD)/stamps/eco.sha256
	$(BACKEND_ENV) ECO_STEPS="$(ECO_STEPS)" ECO_REPLAY="$(ECO_LISTS)" $(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 \
	    || { tail -20 $(BUILD)/eco.log; exit 1; }
	cat $(BUILD)/reports/eco_summary.rpt

eco: $(BUILD)/eco.odb

# Clock reports at SS of the tree stage (placement estimates), the routed
# database and the ECO database (both extracted), for the ECO's run record,
# and the clock nets whose wires or rule differ between the routed and ECO
# databases; a changed rule fails. The tree stage's report is read against
# no bar: its placement estimate (68.7 ps of clk skew on runs 17 and 18)
# is not the built clock, and the routed and ECO reports keep the bars.
ECO_CLOCK := $(BUILD)/eco/clock
eco-clock: $(BUILD)/eco.odb $(BUILD)/cts.odb $(BUILD)/eco/routed_slow.spef
	mkdir -p $(ECO_CLOCK)
	$(BACKEND_ENV) CORNER=slow EXTRACT_DB=$(BUILD)/eco.odb EXTRACT_SPEF=$(ECO_CLOCK)/eco_slow.spef $(OPENROAD) flow/extract.tcl \
	    > $(ECO_CLOCK)/extract.log 2>&1 || { tail -20 $(ECO_CLOCK)/extract.log; exit 1; }
	for stage in cts:estimate routed:$(BUILD)/eco/routed_slow.spef eco:$(ECO_CLOCK)/eco_slow.spef; do \
	    bars=; [ $${stage%%:*} = cts ] && bars="CLOCK_SKEW_MAX=1000 CLOCK_GROUP_MAX=1000"; \
	    $(BACKEND_ENV) CORNER=slow CLOCK_DB=$(BUILD)/$${stage%%:*}.odb CLOCK_SPEF=$${stage#*:} \
	        CLOCK_REPORT=$(ECO_CLOCK)/clock_$${stage%%:*}.rpt env $$bars $(OPENROAD) scripts/clock_report.tcl \
	        > $(ECO_CLOCK)/clock_$${stage%%:*}.log 2>&1 || { tail -40 $(ECO_CLOCK)/clock_$${stage%%:*}.log; exit 1; }; \
	    echo "== $${stage%%:*}"; grep -E "^clock |^clock_report" $(ECO_CLOCK)/clock_$${stage%%:*}.rpt; \
	done
	for stage in routed eco; do \
	    CLOCK_WIRES_DB=$(BUILD)/$$stage.odb CLOCK_WIRES=$(ECO_CLOCK)/wires_$$stage.txt $(OPENROAD) scripts/clock_wires.tcl \
	        > $(ECO_CLOCK)/wires_$$stage.log 2>&1 || { tail -20 $(ECO_CLOCK)/wires_$$stage.log; exit 1; }; \
	done
	python3 scripts/compare_clock_wires.py --fail-on-rule $(ECO_CLOCK)/wires_routed.txt $(ECO_CLOCK)/wires_eco.txt \
	    | tee $(ECO_CLOCK)/wires_compare.txt | tail -1

# ------------------------------------------------------------------
# Final database, netlist and abstract
# ------------------------------------------------------------------

$(BUILD)/stamps/finish.sha256: $(BUILD)/eco.odb flow/finish.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

$(FINAL)/nacrite.odb $(FINAL)/nacrite.def $(FINAL)/nacrite.v $(FINAL)/nacrite.lef &: $(BUILD)/stamps/finish.sha256
	mkdir -p $(FINAL)
	$(BACKEND_ENV) $(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 \
	    || { tail -20 $(BUILD)/finish.log; exit 1; }

finish: $(FINAL)/nacrite.odb

# ------------------------------------------------------------------
# Parasitics and timing views, one corner a session
# ------------------------------------------------------------------

# The typical view serves power estimates at the parent. Its parasitics
# equal the others', since the kit has one set of extraction rules.
VIEW_CORNERS := $(CORNERS) typical

$(BUILD)/stamps/extract.sha256: $(FINAL)/nacrite.odb flow/extract.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(FINAL)/nacrite_%.spef: $(BUILD)/stamps/extract.sha256
	$(BACKEND_ENV) CORNER=$* $(OPENROAD) flow/extract.tcl > $(BUILD)/extract_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/extract_$*.log; exit 1; }

$(BUILD)/stamps/views_%.sha256: $(FINAL)/nacrite_%.spef flow/views.tcl flow/view_ceff.tcl flow/view_liberty.py $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

# Each corner's view and minimum-delay view, from one session
$(foreach corner,$(VIEW_CORNERS),$(FINAL)/nacrite_$(corner).lib): $(FINAL)/nacrite_%.lib: $(BUILD)/stamps/views_%.sha256
	$(BACKEND_ENV) CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/views_$*.log; exit 1; }
	grep "^views:" $(BUILD)/views_$*.log

$(foreach corner,$(VIEW_CORNERS),$(FINAL)/nacrite_$(corner)_min.lib): $(FINAL)/nacrite_%_min.lib: $(FINAL)/nacrite_%.lib
	test -f $@


# Pattern-rule files are kept, or make would delete them as intermediates
.SECONDARY: $(foreach corner,$(CORNERS),$(BUILD)/eco/routed_$(corner).spef) $(ECO_LISTS) \
            $(foreach corner,$(VIEW_CORNERS),$(BUILD)/stamps/views_$(corner).sha256 \
                $(FINAL)/nacrite_$(corner).spef $(FINAL)/nacrite_$(corner).lib $(FINAL)/nacrite_$(corner)_min.lib)

spef:  $(foreach corner,$(VIEW_CORNERS),$(FINAL)/nacrite_$(corner).spef)
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL)/nacrite_$(corner).lib $(FINAL)/nacrite_$(corner)_min.lib)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# The fakeram macros ship no layout and stay empty cells in the stream
$(BUILD)/stamps/gds.sha256: $(FINAL)/nacrite.def flow/stream.py FORCE
	$(stamp)

$(FINAL)/nacrite.gds: $(BUILD)/stamps/gds.sha256
	klayout -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd design_def=$(FINAL)/nacrite.def -rd top=nacrite -rd out=$@ -rd empty='fakeram.*' \
	    -r flow/stream.py > $(BUILD)/stream.log 2>&1 || { tail -20 $(BUILD)/stream.log; exit 1; }
	tail -1 $(BUILD)/stream.log

gds: $(FINAL)/nacrite.gds

handoff: finish spef views gds abstract constraints chains

# ------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------

XPROP_NETLIST ?= $(FINAL)/nacrite.v
SLVT_DB       ?= $(FINAL)/nacrite.odb

check-shift: $(FINAL)/nacrite.v $(BUILD)/scan_chains.txt
	python3 scripts/shift_sim.py --netlist $(FINAL)/nacrite.v --chains $(BUILD)/scan_chains.txt

check-xprop: $(XPROP_NETLIST)
	python3 scripts/xprop_sim.py --netlist $(XPROP_NETLIST)

check-slvt: $(SLVT_DB)
	CHECK_DB=$(SLVT_DB) $(OPENROAD) scripts/check_slvt.tcl 2>&1 | grep "^check_slvt:"

check-refill:
	python3 scripts/refill_bound.py

# Insertion delay and skew of every clock sink at TT and SS
check-clock: $(FINAL)/nacrite.odb $(FINAL)/nacrite_typical.spef $(FINAL)/nacrite_slow.spef
	for corner in typical slow; do \
	    $(BACKEND_ENV) CORNER=$$corner CLOCK_DB=$(FINAL)/nacrite.odb CLOCK_SPEF=$(FINAL)/nacrite_$$corner.spef \
	        CLOCK_REPORT=$(BUILD)/reports/clock_$$corner.rpt $(OPENROAD) scripts/clock_report.tcl \
	        > $(BUILD)/clock_$$corner.log 2>&1 || { tail -40 $(BUILD)/clock_$$corner.log; exit 1; }; \
	    grep -E "^clock |^clock_report" $(BUILD)/reports/clock_$$corner.rpt; \
	done

# Distance from every logic cell to the nearest spare group, with the
# histogram and the picture of the groups over the placement
SPARES := $(BUILD)/reports/spares
check-spares: $(FINAL)/nacrite.odb scripts/spare_map.tcl scripts/spare_report.py
	mkdir -p $(SPARES)
	SPARE_DB=$< SPARE_MAP=$(SPARES)/map.txt $(OPENROAD) scripts/spare_map.tcl > $(SPARES)/map.log 2>&1 \
	    || { tail -20 $(SPARES)/map.log; exit 1; }
	python3 scripts/spare_report.py --map $(SPARES)/map.txt --report $(SPARES)/spares.txt --picture $(SPARES)/spares.png

# Supply pads and cuts over the macros (scripts/macro_stacks.py): run by
# hand, not part of 'checks'. Its failing case adds a 40 nm M5 box beside one
# pad, which bends it.
STACKS := $(BUILD)/stacks
check-stacks: $(FINAL)/nacrite.odb scripts/macro_stacks.tcl scripts/macro_stacks.py
	mkdir -p $(STACKS)
	STACK_DB=$< STACK_OUT=$(STACKS)/dump.txt $(OPENROAD) scripts/macro_stacks.tcl > $(STACKS)/dump.log 2>&1 \
	    || { tail -20 $(STACKS)/dump.log; exit 1; }
	python3 scripts/macro_stacks.py --dump $(STACKS)/dump.txt --report $(STACKS)/stacks.txt

check-stacks-selftest: check-stacks
	awk '$$1 == "shape" && $$3 == "M5" && !done { print; print "shape", $$2, "M5", $$6, $$5, $$6 + 40, $$5 + 40; done = 1; next } { print }' \
	    $(STACKS)/dump.txt > $(STACKS)/bad_dump.txt
	if python3 scripts/macro_stacks.py --dump $(STACKS)/bad_dump.txt --report $(STACKS)/bad_stacks.txt; then \
	    echo "check-stacks-selftest: FAIL, a bent M5 pad passed"; exit 1; fi
	@echo "check-stacks-selftest: PASS, the check rejected a bent M5 pad"

checks: check-shift check-xprop check-slvt check-refill check-clock check-lef check-sdc check-chains check-parent \
        check-eco-ports check-spares

# ------------------------------------------------------------------
# Check self-test
# ------------------------------------------------------------------

# Each check must reject one bad input: a chain list with two flops
# swapped, the spare map with every second group left out, a netlist whose ready flop has no reset, a database that is two
# thirds SLVT, a tap fetch that starts its refill three cycles late, a
# clock gate fed straight from the port, and from the hand-off views
# (flow/handoff.mk) an abstract with a moved pin, constraints with a wider
# hold uncertainty, a chain file with two flops swapped, block figures
# with 1 ps of hold, release 1.0's Liberty views, which read port paths
# better than flat timing, ECO figures at FF with 2 ps less input hold, and
# run 15's routed and ECO databases' clock wires, whose rules the ECO dropped.
SELFTEST := $(BUILD)/selftest

$(SELFTEST)/swapped_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	awk '/^  flop/ && ++count == 2 {held = $$0; next} {print} /^  flop/ && count == 3 && held != "" {print held; held = ""}' $< > $@
	! cmp -s $< $@

$(SELFTEST)/slvt_heavy.odb:
	mkdir -p $(@D)
	printf '%s\n' \
	    'read_lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef' \
	    'read_lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef' \
	    'read_lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
	    'set db [ord::get_db]' \
	    'set block [odb::dbBlock_create [odb::dbChip_create $$db [$$db getTech]] slvt_heavy]' \
	    'odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_SL] first' \
	    'odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_SL] second' \
	    'odb::dbInst_create $$block [$$db findMaster INVx1_ASAP7_75t_L] third' \
	    'write_db $@' > $(@D)/slvt_heavy.tcl
	$(OPENROAD) $(@D)/slvt_heavy.tcl > $(@D)/slvt_heavy.log 2>&1

$(SELFTEST)/tap_fetch.v: rtl/tap_fetch.v
	mkdir -p $(@D)
	sed 's/wire refill_start  = miss & ~refill_busy;/reg miss_seen, miss_seen_again; always @(posedge clk) begin miss_seen <= skid_valid; miss_seen_again <= miss_seen; end wire refill_start = miss \& ~refill_busy \& miss_seen_again;/' $< > $@
	grep -q miss_seen_again $@

# A final database with one clock gate fed straight from the clk port
$(SELFTEST)/gate_on_port.odb: $(FINAL)/nacrite.odb
	mkdir -p $(@D)
	printf '%s\n' \
	    'read_db $<' \
	    'set block [ord::get_db_block]' \
	    'set gate [$$block findInst u_warp.u_project_gate.u_icg]' \
	    '[$$gate findITerm CLK] disconnect' \
	    '[$$gate findITerm CLK] connect [$$block findNet clk]' \
	    'write_db $@' > $(@D)/gate_on_port.tcl
	$(OPENROAD) $(@D)/gate_on_port.tcl > $(@D)/gate_on_port.log 2>&1

check-selftest: $(SELFTEST)/swapped_chains.txt $(SELFTEST)/slvt_heavy.odb $(SELFTEST)/tap_fetch.v $(BUILD)/scan.v \
        $(SELFTEST)/gate_on_port.odb check-spares
	if python3 scripts/shift_sim.py --netlist $(BUILD)/scan.v --chains $(SELFTEST)/swapped_chains.txt \
	        > $(SELFTEST)/shift.log; then cat $(SELFTEST)/shift.log; exit 1; fi
	grep "^shift_sim: FAIL" $(SELFTEST)/shift.log
	if python3 scripts/spare_report.py --map $(SPARES)/map.txt --report $(SELFTEST)/spares.txt --drop-every 2 \
	        > $(SELFTEST)/spares.log; then cat $(SELFTEST)/spares.log; exit 1; fi
	grep "^spare_report: FAIL" $(SELFTEST)/spares.log
	if python3 scripts/xprop_sim.py --netlist tests/cases/xprop_unreset.v > $(SELFTEST)/xprop.log; then \
	    cat $(SELFTEST)/xprop.log; exit 1; fi
	grep "^xprop_sim: FAIL" $(SELFTEST)/xprop.log
	if CHECK_DB=$(SELFTEST)/slvt_heavy.odb $(OPENROAD) scripts/check_slvt.tcl > $(SELFTEST)/slvt.log 2>&1; then \
	    grep "^check_slvt" $(SELFTEST)/slvt.log; exit 1; fi
	grep "^check_slvt: FAIL" $(SELFTEST)/slvt.log
	if python3 scripts/refill_bound.py --tap-fetch $(SELFTEST)/tap_fetch.v > $(SELFTEST)/refill.log; then \
	    cat $(SELFTEST)/refill.log; exit 1; fi
	grep "^refill_bound: FAIL" $(SELFTEST)/refill.log
	if $(BACKEND_ENV) CORNER=slow CLOCK_DB=$(SELFTEST)/gate_on_port.odb CLOCK_SPEF=estimate \
	        CLOCK_REPORT=$(SELFTEST)/clock.rpt $(OPENROAD) scripts/clock_report.tcl > $(SELFTEST)/clock.log 2>&1; then \
	    cat $(SELFTEST)/clock.rpt; exit 1; fi
	grep "^FAIL u_warp.u_project_gate" $(SELFTEST)/clock.rpt
	if $(FLOW_ENV) CHECK_LEF=$(SELFTEST)/pin_moved.lef CHECK_DB=$(FINAL)/nacrite.odb $(OPENROAD) scripts/check_lef.tcl \
	        > $(SELFTEST)/lef.log 2>&1; then grep "^check_lef" $(SELFTEST)/lef.log; exit 1; fi
	grep "^check_lef: FAIL, pin task_tdata\[0\]" $(SELFTEST)/lef.log
	if python3 scripts/compare_slacks.py --tolerance 1.0 \
	        func_fast=$(CHECK_DIR)/sdc/block_func_fast.txt:$(SELFTEST)/sdc/handoff_func_fast.txt > $(SELFTEST)/sdc.log; then \
	    cat $(SELFTEST)/sdc.log; exit 1; fi
	grep "^check_sdc: FAIL" $(SELFTEST)/sdc.log
	if python3 scripts/shift_sim.py --netlist $(FINAL)/nacrite.v --chains $(SELFTEST)/swapped_handoff_chains.txt \
	        > $(SELFTEST)/handoff_shift.log; then cat $(SELFTEST)/handoff_shift.log; exit 1; fi
	grep "^shift_sim: FAIL" $(SELFTEST)/handoff_shift.log
	mkdir -p $(SELFTEST)/parent
	if python3 scripts/parent_summary.py --runs $(PARENT) --block $(SELFTEST)/block \
	        --reports $(SELFTEST)/parent --corners fast --edges direct > $(SELFTEST)/parent.log; then \
	    cat $(SELFTEST)/parent.log; exit 1; fi
	grep "^parent_timing: FAIL, FF direct block hold" $(SELFTEST)/parent.log
	mkdir -p $(SELFTEST)/parent_1.0/reports
	if python3 scripts/parent_summary.py --views $(SELFTEST)/parent_1.0 --runs $(PARENT) --block $(CHECK_DIR)/sdc \
	        --reports $(SELFTEST)/parent_1.0/reports --corners $(CORNERS) --edges $(PARENT_EDGES) \
	        --limit $(PARENT_LIMIT) > $(SELFTEST)/parent_1.0.log; then \
	    cat $(SELFTEST)/parent_1.0.log; exit 1; fi
	grep -m 3 "^parent_timing: FAIL, .* optimistic by" $(SELFTEST)/parent_1.0.log
	if python3 scripts/compare_slacks.py --tolerance 1.0 --label check_eco_ports --figures hold_inputs hold_outputs \
	        -- func_fast=$(CHECK_DIR)/sdc/block_func_fast.txt:$(SELFTEST)/eco_figures_fast.txt > $(SELFTEST)/eco_ports.log; then \
	    cat $(SELFTEST)/eco_ports.log; exit 1; fi
	grep "^check_eco_ports: FAIL" $(SELFTEST)/eco_ports.log
	if python3 scripts/compare_clock_wires.py --fail-on-rule tests/cases/clock_wires/routed_run15.txt \
	        tests/cases/clock_wires/eco_run15.txt > $(SELFTEST)/clock_wires.log; then cat $(SELFTEST)/clock_wires.log; exit 1; fi
	grep "^clock_wires: FAIL, .* rule changed on 62" $(SELFTEST)/clock_wires.log
	@echo "check-selftest: PASS, every check rejected its bad input"

# ------------------------------------------------------------------
# Pictures for the run record
# ------------------------------------------------------------------

# The drop picture reads the voltages of the last whole sign-off run
images: $(FINAL)/nacrite.odb $(BUILD)/cts.odb
	for image in routed congestion; do \
	    $(BACKEND_ENV) IMAGE=$(BUILD)/images/$$image.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/images.tcl \
	        > $(BUILD)/images_$$image.log 2>&1 || { tail -20 $(BUILD)/images_$$image.log; exit 1; }; \
	done
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/nacrite/ir --out $(BUILD)/images/ir_drop.png
