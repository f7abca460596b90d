# ------------------------------------------------------------------
# handoff.mk  Hand-off views, their commit and their checks
# ------------------------------------------------------------------

HANDOFF      := $(BUILD)/handoff
MODES        := func shift
# Hand-off constraints: one file a mode and corner, build name and short name
HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF)/nacrite_$(mode)_$(corner).sdc))
short_corner  = $(subst slow,ss,$(subst fast,ff,$(1)))
CHECK_DIR    := $(BUILD)/checks
PARENT       := $(CHECK_DIR)/parent
REPORTS      := $(BUILD)/reports

# Committed copy of each rebuilt view: built file, then views/ file
COMMITTED := $(HANDOFF)/nacrite.lef:views/nacrite.lef \
             $(FINAL)/nacrite_slow.lib:views/nacrite_ss.lib \
             $(FINAL)/nacrite_fast.lib:views/nacrite_ff.lib \
             $(FINAL)/nacrite_typical.lib:views/nacrite_tt.lib \
             $(FINAL)/nacrite_slow_min.lib:views/nacrite_ss_min.lib \
             $(FINAL)/nacrite_fast_min.lib:views/nacrite_ff_min.lib \
             $(FINAL)/nacrite_typical_min.lib:views/nacrite_tt_min.lib \
             $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
                 $(HANDOFF)/nacrite_$(mode)_$(corner).sdc:views/nacrite_$(mode)_$(call short_corner,$(corner)).sdc)) \
             $(HANDOFF)/nacrite_chains.txt:views/nacrite_chains.txt

RELEASED := $(FINAL)/nacrite.gds $(FINAL)/nacrite.v $(FINAL)/nacrite.def \
            $(foreach corner,$(VIEW_CORNERS),$(FINAL)/nacrite_$(corner).spef)

.PHONY: abstract constraints chains views-commit release-record release-reports drc-full-die drc-undrawn drc-undrawn-selftest \
        check-lef check-sdc check-chains check-parent check-eco-ports

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

$(BUILD)/stamps/abstract.sha256: $(FINAL)/nacrite.odb $(FINAL)/nacrite.lef flow/handoff_lef.tcl $(COMMON_TCL) FORCE
	$(stamp)

$(HANDOFF)/nacrite.lef: $(BUILD)/stamps/abstract.sha256
	mkdir -p $(@D)
	$(BACKEND_ENV) HANDOFF_LEF=$@ $(OPENROAD) flow/handoff_lef.tcl > $(HANDOFF)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF)/abstract.log; exit 1; }
	grep "^handoff_lef:" $(HANDOFF)/abstract.log

abstract: $(HANDOFF)/nacrite.lef

# ------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------

$(BUILD)/stamps/constraints.sha256: $(FINAL)/nacrite.odb $(foreach corner,$(CORNERS),$(FINAL)/nacrite_$(corner).spef) \
        flow/handoff_sdc.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(stamp)

# One session a mode and corner (nacrite_func_slow.sdc and so on)
$(HANDOFF)/nacrite_%.sdc: $(BUILD)/stamps/constraints.sha256
	mkdir -p $(@D)
	$(BACKEND_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@ \
	    $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF)/constraints_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF)/constraints_$*.log; exit 1; }
	grep "^handoff_sdc:" $(HANDOFF)/constraints_$*.log

constraints: $(HANDOFF_SDCS)

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

$(BUILD)/stamps/chains.sha256: $(FINAL)/nacrite.odb $(HANDOFF)/nacrite_shift_slow.sdc flow/handoff_chains.tcl \
        $(COMMON_TCL) FORCE
	$(stamp)

$(HANDOFF)/nacrite_chains.txt: $(BUILD)/stamps/chains.sha256
	$(BACKEND_ENV) HANDOFF_CHAINS=$@ HANDOFF_SHIFT_SDC=$(HANDOFF)/nacrite_shift_slow.sdc \
	    $(OPENROAD) flow/handoff_chains.tcl > $(HANDOFF)/chains.log 2>&1 \
	    || { tail -20 $(HANDOFF)/chains.log; exit 1; }
	grep "^handoff_chains:" $(HANDOFF)/chains.log

chains: $(HANDOFF)/nacrite_chains.txt

.SECONDARY: $(HANDOFF_SDCS)

# ------------------------------------------------------------------
# Commit and release record
# ------------------------------------------------------------------

# Copies the rebuilt text views into views/ for the next commit
views-commit: handoff
	mkdir -p views
	for pair in $(COMMITTED); do cp $${pair%%:*} $${pair##*:}; done
	git status --short views

# Size and sha256 of each view that is released but not committed. The
# GDS and SPEF carry their date, so these change with every rebuild.
release-record: handoff
	mkdir -p $(REPORTS)
	for file in $(RELEASED); do \
	    printf '%-24s %10d  %s\n' $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done | tee $(REPORTS)/release.txt

# Report files of the release record: the 100 worst setup and hold paths a
# path group at SS and FF in each mode, one session a mode and corner, and
# the summaries of the last whole sign-off run (run make checks, signoff run
# and make images first).
RELEASE_DIR    ?= runs/release_1.0.1
RELEASE_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/release/timing_$(mode)_$(corner).setup.rpt))

$(BUILD)/release/timing_%.setup.rpt: $(FINAL)/nacrite.v $(foreach corner,$(CORNERS),$(FINAL)/nacrite_$(corner).spef) \
        scripts/release_timing.tcl $(SDC_FILES)
	mkdir -p $(@D)
	$(BACKEND_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) RELEASE_TIMING=$(BUILD)/release/timing_$* \
	    $(OPENROAD) scripts/release_timing.tcl > $(BUILD)/release/timing_$*.log 2>&1 \
	    || { tail -20 $(BUILD)/release/timing_$*.log; exit 1; }
	grep "^release_timing:" $(BUILD)/release/timing_$*.log

release-reports: $(RELEASE_TIMING)
	python3 scripts/release_reports.py --build $(BUILD) --signoff $(BUILD)/signoff/nacrite --out $(RELEASE_DIR)

# The kit deck's M2 to M9 and V2 to V9 rules over the whole die, a report
# beside the sign-off's sampled windows (scripts/drc_full_die.py)
drc-full-die: $(FINAL)/nacrite.gds
	python3 scripts/drc_full_die.py --gds $(FINAL)/nacrite.gds --out $(BUILD)/drc_full_die --threads 4

# The whole deck on the windows that no sampled drc run draws; the stock rules
# are those of the markers that the listed sign-off drc runs did not judge
# (DRC_STOCK, their --out folders); the macros are drawn as their LEF pins,
# as the command takes them
DRC_WINDOWS ?= runs/release_1.1.1/drc_runs.txt
DRC_STOCK   ?= $(BUILD)/signoff/nacrite
drc-undrawn: $(FINAL)/nacrite.gds $(FINAL)/nacrite.odb scripts/macro_pins.tcl
	mkdir -p $(BUILD)/drc_undrawn
	PINS_DB=$(FINAL)/nacrite.odb PINS_OUT=$(BUILD)/drc_undrawn/macro_pins.txt $(OPENROAD) scripts/macro_pins.tcl \
	    > $(BUILD)/drc_undrawn/macro_pins.log 2>&1 || { tail -20 $(BUILD)/drc_undrawn/macro_pins.log; exit 1; }
	python3 scripts/drc_undrawn.py --gds $(FINAL)/nacrite.gds --windows $(DRC_WINDOWS) \
	    --die 174.042 125.550 --grid 18 13 --stock $(DRC_STOCK) --out $(BUILD)/drc_undrawn --threads 4 \
	    --macro-pins $(BUILD)/drc_undrawn/macro_pins.txt

# Its failing cases: a 10 nm wide M3 box (the deck's M3 width rule wants
# 18 nm) in the middle of window 0, checked on that window alone; and an M4
# box 20 nm west of a u_depth pin inside the macro (M4.S.2 wants 40 nm),
# window 5 with the macros drawn, which the pin-to-pin exclusion must not hide
drc-undrawn-selftest: $(FINAL)/nacrite.gds $(FINAL)/nacrite.odb
	mkdir -p $(BUILD)/selftest/drc_undrawn
	python3 scripts/inject_shape.py --gds $< --out $(BUILD)/selftest/drc_undrawn/bad.gds \
	    --layer 30 0 --box 4.80 4.60 4.81 5.10
	echo "never drawn: 1: 0" > $(BUILD)/selftest/drc_undrawn/windows.txt
	if python3 scripts/drc_undrawn.py --gds $(BUILD)/selftest/drc_undrawn/bad.gds \
	        --windows $(BUILD)/selftest/drc_undrawn/windows.txt --die 174.042 125.550 --grid 18 13 \
	        --stock $(DRC_STOCK) --out $(BUILD)/selftest/drc_undrawn/out --threads 4 \
	        > $(BUILD)/selftest/drc_undrawn/report.log; then cat $(BUILD)/selftest/drc_undrawn/report.log; exit 1; fi
	grep "^drc_undrawn: FAIL, .*M3\\.W" $(BUILD)/selftest/drc_undrawn/report.log
	PINS_DB=$(FINAL)/nacrite.odb PINS_OUT=$(BUILD)/selftest/drc_undrawn/macro_pins.txt $(OPENROAD) scripts/macro_pins.tcl \
	    > $(BUILD)/selftest/drc_undrawn/macro_pins.log 2>&1 || { tail -20 $(BUILD)/selftest/drc_undrawn/macro_pins.log; exit 1; }
	python3 scripts/inject_shape.py --gds $< --out $(BUILD)/selftest/drc_undrawn/bad_pin.gds \
	    --layer 40 0 --box 48.686 2.208 48.726 2.232
	echo "never drawn: 1: 5" > $(BUILD)/selftest/drc_undrawn/windows_pin.txt
	if python3 scripts/drc_undrawn.py --gds $(BUILD)/selftest/drc_undrawn/bad_pin.gds \
	        --windows $(BUILD)/selftest/drc_undrawn/windows_pin.txt --die 174.042 125.550 --grid 18 13 \
	        --stock $(DRC_STOCK) --out $(BUILD)/selftest/drc_undrawn/out_pin --threads 4 \
	        --macro-pins $(BUILD)/selftest/drc_undrawn/macro_pins.txt \
	        > $(BUILD)/selftest/drc_undrawn/report_pin.log; then cat $(BUILD)/selftest/drc_undrawn/report_pin.log; exit 1; fi
	grep "^drc_undrawn: FAIL, .*M4\.S\.2" $(BUILD)/selftest/drc_undrawn/report_pin.log
	@echo "drc-undrawn-selftest: PASS, the check rejected a GDS with a 10 nm M3 box in window 0 and an M4 box 20 nm from a macro pin in window 5"

# ------------------------------------------------------------------
# Abstract against the database and the pin order
# ------------------------------------------------------------------

LEF_CHECKED ?= $(HANDOFF)/nacrite.lef

check-lef: $(LEF_CHECKED) $(FINAL)/nacrite.odb
	$(FLOW_ENV) CHECK_LEF=$(LEF_CHECKED) CHECK_DB=$(FINAL)/nacrite.odb $(OPENROAD) scripts/check_lef.tcl 2>&1 \
	    | grep "^check_lef:"

# ------------------------------------------------------------------
# Hand-off constraints against the block's own
# ------------------------------------------------------------------

# Each figure file is {block,handoff}_MODE_CORNER, timed in a session of
# its own on the final netlist and parasitics
SDC_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))

$(CHECK_DIR)/sdc/block_%.txt: $(SDC_FILES) $(FINAL)/nacrite.v \
        $(foreach corner,$(CORNERS),$(FINAL)/nacrite_$(corner).spef) scripts/block_slacks.tcl
	mkdir -p $(@D)
	$(BACKEND_ENV) CORNER=$(word 2,$(subst _, ,$*)) SLACK_SDC=constraints/nacrite_$(word 1,$(subst _, ,$*)).sdc \
	    SLACK_FIGURES=$@ $(OPENROAD) scripts/block_slacks.tcl > $(@D)/block_$*.log 2>&1 \
	    || { tail -20 $(@D)/block_$*.log; exit 1; }

$(CHECK_DIR)/sdc/handoff_%.txt: $(HANDOFF)/nacrite_%.sdc $(FINAL)/nacrite.v \
        $(foreach corner,$(CORNERS),$(FINAL)/nacrite_$(corner).spef) scripts/block_slacks.tcl
	mkdir -p $(@D)
	$(BACKEND_ENV) CORNER=$(word 2,$(subst _, ,$*)) SLACK_SDC=$(HANDOFF)/nacrite_$*.sdc \
	    SLACK_FIGURES=$@ $(OPENROAD) scripts/block_slacks.tcl > $(@D)/handoff_$*.log 2>&1 \
	    || { tail -20 $(@D)/handoff_$*.log; exit 1; }

check-sdc: $(foreach check,$(SDC_CHECKS),$(CHECK_DIR)/sdc/block_$(check).txt $(CHECK_DIR)/sdc/handoff_$(check).txt)
	python3 scripts/compare_slacks.py --tolerance 1.0 \
	    $(foreach check,$(SDC_CHECKS),$(check)=$(CHECK_DIR)/sdc/block_$(check).txt:$(CHECK_DIR)/sdc/handoff_$(check).txt)

# ------------------------------------------------------------------
# The ECO stage's port-path hold at FF against the final block's
# ------------------------------------------------------------------

# The FF repair session of the ECO stage times the port paths with the
# register that sign-off takes at FF; after its repair its figures must
# give the final block's port-path hold at FF, as check-sdc and
# check-parent time it, within 1 ps
check-eco-ports: $(BUILD)/eco/changes_fast.txt $(CHECK_DIR)/sdc/block_func_fast.txt
	python3 scripts/compare_slacks.py --tolerance 1.0 --label check_eco_ports --figures hold_inputs hold_outputs \
	    -- func_fast=$(CHECK_DIR)/sdc/block_func_fast.txt:$(BUILD)/eco/figures_fast.txt

# ------------------------------------------------------------------
# Hand-off chain file against the final netlist
# ------------------------------------------------------------------

check-chains: $(FINAL)/nacrite.v $(HANDOFF)/nacrite_chains.txt
	python3 scripts/shift_sim.py --netlist $(FINAL)/nacrite.v --chains $(HANDOFF)/nacrite_chains.txt

# ------------------------------------------------------------------
# Parent-level timing, by the views and flat
# ------------------------------------------------------------------

PARENT_VIEW_SLOW ?= views/nacrite_ss.lib
PARENT_VIEW_FAST ?= views/nacrite_ff.lib
PARENT_MIN_SLOW  ?= views/nacrite_ss_min.lib
PARENT_MIN_FAST  ?= views/nacrite_ff_min.lib
PARENT_SDC_SLOW  ?= views/nacrite_func_ss.sdc
PARENT_SDC_FAST  ?= views/nacrite_func_ff.sdc
PARENT_ENV        = LIB_DIR=$(BUILD)/lib PARENT_NETLIST=$(PARENT)/nacrite_parent.v \
                    BLOCK_NETLIST=$(FINAL)/nacrite.v

# Clock edges at the block's clock pins. The parent drives clk and hclk
# through the block's own clock buffer, BUFx12_ASAP7_75t_L, with parent
# wiring between buffer and pin in fF (clk, then hclk), by edge and corner:
# none on the direct edge, and on the limit edge what takes the pin to just
# under the 80 ps that the integration notes allow. The wiring follows the
# clock pins of run 19, so each limit edge's view run must read both pins
# within 1 ps under 80 ps, or the check fails.
PARENT_EDGES := direct limit
PARENT_WIRES := direct_slow=0,0 direct_fast=0,0 limit_slow=56.8,63.4 limit_fast=126.5,133.0
PARENT_LIMIT := limit=80
PARENT_SPEFS := $(foreach wire,$(PARENT_WIRES),$(PARENT)/nacrite_parent_$(firstword $(subst =, ,$(wire))).spef \
                    $(PARENT)/nacrite_parent_$(firstword $(subst =, ,$(wire)))_flat.spef)
run_part      = $(word $(1),$(subst _, ,$(2)))

# The three corners' SPEF files are extracted with the kit's one set of rules
# and hold the same capacitances, so the parent's nets take the slow one's
$(PARENT)/nacrite_parent.v $(PARENT_SPEFS) &: $(FINAL)/nacrite.v $(FINAL)/nacrite_slow.spef scripts/parent_netlist.py
	mkdir -p $(PARENT)
	python3 scripts/parent_netlist.py --netlist $< --block-spef $(FINAL)/nacrite_slow.spef \
	    --out $(PARENT)/nacrite_parent.v --spef $(PARENT)/nacrite_parent --clock-wire $(PARENT_WIRES)

# One session a kind, corner and edge: view_slow_direct, flat_fast_limit and
# so on
$(PARENT)/%.txt: $(PARENT)/nacrite_parent.v $(PARENT_VIEW_SLOW) $(PARENT_VIEW_FAST) $(PARENT_MIN_SLOW) $(PARENT_MIN_FAST) \
        $(PARENT_SDC_SLOW) $(PARENT_SDC_FAST) \
        $(FINAL)/nacrite.v $(foreach corner,$(CORNERS),$(FINAL)/nacrite_$(corner).spef) scripts/parent_timing.tcl
	$(PARENT_ENV) PARENT_KIND=$(call run_part,1,$*) CORNER=$(call run_part,2,$*) \
	    PARENT_SPEF=$(PARENT)/nacrite_parent_$(call run_part,3,$*)_$(call run_part,2,$*)$(if $(filter flat_%,$*),_flat).spef \
	    PARENT_VIEW=$(if $(filter slow,$(call run_part,2,$*)),$(PARENT_VIEW_SLOW),$(PARENT_VIEW_FAST)) \
	    PARENT_VIEW_MIN=$(if $(filter slow,$(call run_part,2,$*)),$(PARENT_MIN_SLOW),$(PARENT_MIN_FAST)) \
	    PARENT_SDC=$(if $(filter slow,$(call run_part,2,$*)),$(PARENT_SDC_SLOW),$(PARENT_SDC_FAST)) \
	    BLOCK_SPEF=$(FINAL)/nacrite_$(call run_part,2,$*).spef PARENT_PORTS=$(PARENT)/$*_ports.txt \
	    PARENT_FIGURES=$@ PARENT_REPORT=$(PARENT)/$*.rpt \
	    sta -no_init -exit scripts/parent_timing.tcl > $(PARENT)/$*.log 2>&1 \
	    || { tail -20 $(PARENT)/$*.log; exit 1; }
	grep "^parent_timing:" $(PARENT)/$*.log

PARENT_RUNS := $(foreach corner,$(CORNERS),$(CHECK_DIR)/sdc/block_func_$(corner).txt \
                   $(foreach edge,$(PARENT_EDGES),$(PARENT)/view_$(corner)_$(edge).txt $(PARENT)/flat_$(corner)_$(edge).txt))

check-parent: $(PARENT_RUNS)
	mkdir -p $(REPORTS)
	python3 scripts/parent_summary.py --runs $(PARENT) --block $(CHECK_DIR)/sdc --reports $(REPORTS) \
	    --corners $(CORNERS) --edges $(PARENT_EDGES) --limit $(PARENT_LIMIT)

# ------------------------------------------------------------------
# Self-test inputs of the hand-off checks
# ------------------------------------------------------------------

# An abstract with task_tdata[0] 1 um east of its place
$(SELFTEST)/pin_moved.lef: views/nacrite.lef
	mkdir -p $(@D)
	awk '/^  PIN task_tdata\[0\]$$/ {inside = 1} inside && $$1 == "RECT" {$$2 += 1; $$4 += 1} \
	    /^  END task_tdata\[0\]$$/ {inside = 0} {print}' $< > $@
	! cmp -s $< $@

# Hand-off constraints whose clk hold uncertainty is 6 ps above the block's
$(SELFTEST)/uncertainty.sdc: views/nacrite_func_ff.sdc
	mkdir -p $(@D)
	sed 's/^set_clock_uncertainty -hold 8.0000 clk$$/set_clock_uncertainty -hold 14.0000 clk/' $< > $@
	! cmp -s $< $@

$(SELFTEST)/sdc/handoff_func_fast.txt: $(SELFTEST)/uncertainty.sdc $(FINAL)/nacrite.v $(FINAL)/nacrite_fast.spef \
        scripts/block_slacks.tcl
	mkdir -p $(@D)
	$(BACKEND_ENV) CORNER=fast SLACK_SDC=$< SLACK_FIGURES=$@ $(OPENROAD) scripts/block_slacks.tcl > $(@D)/handoff_func_fast.log 2>&1 \
	    || { tail -20 $(@D)/handoff_func_fast.log; exit 1; }

# A chain file with the second and third flops of chain 0 swapped
$(SELFTEST)/swapped_handoff_chains.txt: views/nacrite_chains.txt
	mkdir -p $(@D)
	awk '/^  flop/ && ++count == 2 {held = $$0; next} {print} /^  flop/ && count == 3 && held != "" {print held; held = ""}' $< > $@
	! cmp -s $< $@

# Block figures at FF with 1 ps of hold, under the floor that the parent
# check requires
$(SELFTEST)/block/block_func_fast.txt: $(CHECK_DIR)/sdc/block_func_fast.txt
	mkdir -p $(@D)
	sed 's/^hold .*/hold 1.000/' $< > $@
	! cmp -s $< $@

# The parent check's failing case: release 1.0's views (views/ at commit
# 419a7ff, copied into tests/cases/views_1.0/), written by write_timing_model
# alone, timed at both clock edges as views of this release are and judged
# against this release's flat runs. Each view serves both analyses, as it
# then did.
OLD_VIEWS := tests/cases/views_1.0
$(SELFTEST)/parent_1.0/view_%.txt: $(PARENT)/nacrite_parent.v $(OLD_VIEWS)/nacrite_ss.lib $(OLD_VIEWS)/nacrite_ff.lib \
        $(PARENT_SDC_SLOW) $(PARENT_SDC_FAST) scripts/parent_timing.tcl
	mkdir -p $(@D)
	$(PARENT_ENV) PARENT_KIND=view CORNER=$(call run_part,1,$*) \
	    PARENT_SPEF=$(PARENT)/nacrite_parent_$(call run_part,2,$*)_$(call run_part,1,$*).spef \
	    PARENT_VIEW=$(OLD_VIEWS)/nacrite_$(call short_corner,$(call run_part,1,$*)).lib \
	    PARENT_VIEW_MIN=$(OLD_VIEWS)/nacrite_$(call short_corner,$(call run_part,1,$*)).lib \
	    PARENT_SDC=$(if $(filter slow,$(call run_part,1,$*)),$(PARENT_SDC_SLOW),$(PARENT_SDC_FAST)) \
	    BLOCK_SPEF=$(FINAL)/nacrite_$(call run_part,1,$*).spef PARENT_PORTS=$(@D)/view_$*_ports.txt \
	    PARENT_FIGURES=$@ PARENT_REPORT=$(@D)/view_$*.rpt \
	    sta -no_init -exit scripts/parent_timing.tcl > $(@D)/view_$*.log 2>&1 \
	    || { tail -20 $(@D)/view_$*.log; exit 1; }

# ECO figures at FF whose input-path hold is 2 ps under the stage's own
$(SELFTEST)/eco_figures_fast.txt: $(BUILD)/eco/changes_fast.txt
	mkdir -p $(@D)
	awk '$$1 == "hold_inputs" {$$2 = sprintf("%.3f", $$2 - 2)} {print}' $(BUILD)/eco/figures_fast.txt > $@
	! cmp -s $(BUILD)/eco/figures_fast.txt $@

# The recipe that expects each FAIL line is check-selftest's, in backend.mk
check-selftest: $(SELFTEST)/pin_moved.lef $(SELFTEST)/sdc/handoff_func_fast.txt $(CHECK_DIR)/sdc/block_func_fast.txt \
                $(SELFTEST)/swapped_handoff_chains.txt $(SELFTEST)/block/block_func_fast.txt $(PARENT)/view_fast_direct.txt \
                $(foreach corner,$(CORNERS),$(foreach edge,$(PARENT_EDGES),$(PARENT)/flat_$(corner)_$(edge).txt \
                    $(SELFTEST)/parent_1.0/view_$(corner)_$(edge).txt)) \
                $(CHECK_DIR)/sdc/block_func_slow.txt $(SELFTEST)/eco_figures_fast.txt
