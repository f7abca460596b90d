# ------------------------------------------------------------------
# metal_eco.mk  Metal-only change on a copy of the release, and checks
# ------------------------------------------------------------------

CASE              ?= metal_eco_revision
METAL_ECO_CASE    ?= tests/cases/$(CASE)
METAL_ECO_RELEASE ?= $(FINAL)
METAL_ECO_SYNTH   ?= $(BUILD)/synth/nacrite.v
METAL_ECO_DIR     ?= $(BUILD)/metal_eco/$(CASE)

METAL_ECO_COPY    := $(METAL_ECO_DIR)/release
METAL_ECO_FINAL   := $(METAL_ECO_DIR)/final
METAL_ECO_REPORTS := $(METAL_ECO_DIR)/reports
METAL_ECO_TARGET  := $(METAL_ECO_DIR)/target
METAL_ECO_CHECKS  := $(METAL_ECO_DIR)/checks
METAL_ECO_ENV     := LIB_DIR=$(METAL_ECO_DIR)/lib BUILD_DIR=$(METAL_ECO_DIR) SYNTH_DIR=$(METAL_ECO_TARGET) \
                     BACKEND_THREADS=$(BACKEND_THREADS)
METAL_ECO_VIEWS   := $(foreach corner,$(VIEW_CORNERS),$(METAL_ECO_FINAL)/nacrite_$(corner).lib)
METAL_ECO_LISTS   := $(foreach name,cells xor equiv route clock,$(METAL_ECO_CHECKS)/$(name).txt)

.PHONY: metal-eco metal-eco-views check-metal-eco check-metal-eco-selftest

# ------------------------------------------------------------------
# Release copy and libraries
# ------------------------------------------------------------------

# The release files are named in the recipe, not as prerequisites, so that
# make never tries to build the release from here
METAL_ECO_RELEASE_FILES := $(foreach type,odb def gds v,$(METAL_ECO_RELEASE)/nacrite.$(type)) $(METAL_ECO_SYNTH)

$(METAL_ECO_DIR)/stamps/release.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(METAL_ECO_RELEASE_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_ECO_COPY)/nacrite.odb $(METAL_ECO_COPY)/nacrite.def $(METAL_ECO_COPY)/nacrite.gds $(METAL_ECO_COPY)/synth.v &: \
        $(METAL_ECO_DIR)/stamps/release.sha256
	mkdir -p $(METAL_ECO_COPY)
	for type in odb def gds v; do cp $(METAL_ECO_RELEASE)/nacrite.$$type $(METAL_ECO_COPY)/; done
	cp $(METAL_ECO_SYNTH) $(METAL_ECO_COPY)/synth.v

$(METAL_ECO_DIR)/lib/.done:
	mkdir -p $(@D)
	for name in $(LIB_NAMES); do \
	    if [ -f $(PLATFORM)/lib/NLDM/$$name.lib.gz ]; then \
	        gunzip -c $(PLATFORM)/lib/NLDM/$$name.lib.gz > $(@D)/$$name.lib; \
	    else \
	        cp $(PLATFORM)/lib/NLDM/$$name.lib $(@D)/$$name.lib; \
	    fi; \
	done
	touch $@

# ------------------------------------------------------------------
# Change
# ------------------------------------------------------------------

$(METAL_ECO_FINAL)/nacrite.odb $(METAL_ECO_FINAL)/nacrite.def $(METAL_ECO_FINAL)/nacrite.v \
$(METAL_ECO_REPORTS)/metal_eco_nets.txt &: $(METAL_ECO_COPY)/nacrite.odb $(METAL_ECO_CASE)/changes.txt \
        flow/metal_eco.tcl flow/hold_wires.tcl $(COMMON_TCL) $(METAL_ECO_DIR)/lib/.done
	mkdir -p $(METAL_ECO_FINAL)
	$(METAL_ECO_ENV) METAL_ECO_RELEASE=$(METAL_ECO_COPY)/nacrite.odb METAL_ECO_CHANGES=$(METAL_ECO_CASE)/changes.txt \
	    $(OPENROAD) flow/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 \
	    || { tail -30 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }

# The fakeram macros ship no layout and stay empty cells in the stream
$(METAL_ECO_FINAL)/nacrite.gds: $(METAL_ECO_FINAL)/nacrite.def flow/stream.py
	klayout -zz -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" \
	    -rd design_def=$< -rd top=nacrite -rd out=$(@D)/streamed.gds -rd empty='fakeram.*' \
	    -r flow/stream.py > $(METAL_ECO_DIR)/stream.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/stream.log; exit 1; }
	tail -1 $(METAL_ECO_DIR)/stream.log
	mv $(@D)/streamed.gds $@

# ------------------------------------------------------------------
# Parasitics and timing views, one corner a session
# ------------------------------------------------------------------

$(foreach corner,$(VIEW_CORNERS),$(METAL_ECO_FINAL)/nacrite_$(corner).spef): $(METAL_ECO_FINAL)/nacrite_%.spef: \
        $(METAL_ECO_FINAL)/nacrite.odb flow/extract.tcl
	$(METAL_ECO_ENV) CORNER=$* $(OPENROAD) flow/extract.tcl > $(METAL_ECO_DIR)/extract_$*.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/extract_$*.log; exit 1; }

$(METAL_ECO_VIEWS): $(METAL_ECO_FINAL)/nacrite_%.lib: $(METAL_ECO_FINAL)/nacrite_%.spef flow/views.tcl flow/view_liberty.py \
        $(SDC_FILES)
	$(METAL_ECO_ENV) CORNER=$* $(OPENROAD) flow/views.tcl > $(METAL_ECO_DIR)/views_$*.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/views_$*.log; exit 1; }
	grep "^views:" $(METAL_ECO_DIR)/views_$*.log

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(METAL_ECO_FINAL)/nacrite_$(corner).spef)

metal-eco-views: $(METAL_ECO_VIEWS)

# ------------------------------------------------------------------
# Intended change
# ------------------------------------------------------------------

# A case holds rtl.patch, for the RTL synthesised again, or synth.patch,
# for an edit of the release's synthesised netlist
ifneq ($(wildcard $(METAL_ECO_CASE)/rtl.patch),)
$(METAL_ECO_TARGET)/nacrite.v: $(METAL_ECO_CASE)/rtl.patch $(RTL_FILES) flow/synth.tcl $(METAL_ECO_DIR)/lib/.done
	rm -rf $(METAL_ECO_TARGET)
	mkdir -p $(METAL_ECO_TARGET)/rtl $(METAL_ECO_TARGET)/synth
	cp $(RTL_FILES) $(METAL_ECO_TARGET)/rtl/
	patch --fuzz=0 -d $(METAL_ECO_TARGET) -p1 < $<
	$(METAL_ECO_ENV) SYNTH_DIR=$(METAL_ECO_TARGET)/synth RTL_FILES="$(addprefix $(METAL_ECO_TARGET)/,$(RTL_FILES))" \
	    yosys -c flow/synth.tcl > $(METAL_ECO_TARGET)/synth/synth.log 2>&1 \
	    || { tail -20 $(METAL_ECO_TARGET)/synth/synth.log; exit 1; }
	grep " cells$$" $(METAL_ECO_TARGET)/synth/synth_stat.txt
	cp $(METAL_ECO_TARGET)/synth/nacrite.v $@
else
$(METAL_ECO_TARGET)/nacrite.v: $(METAL_ECO_CASE)/synth.patch $(METAL_ECO_COPY)/synth.v
	mkdir -p $(@D)
	cp $(METAL_ECO_COPY)/synth.v $@.new
	patch --fuzz=0 $@.new < $<
	mv $@.new $@
endif

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Base layers: every instance as released, fill and tap cells included,
# and no difference in the GDS below M1 or on M8, M9, V7 and V8
$(METAL_ECO_CHECKS)/cells_release.txt: $(METAL_ECO_COPY)/nacrite.odb scripts/metal_eco_cells.tcl
	mkdir -p $(@D)
	CELLS_DB=$< CELLS_LIST=$@.new $(OPENROAD) scripts/metal_eco_cells.tcl > $(@D)/cells_release.log 2>&1 \
	    || { tail -20 $(@D)/cells_release.log; exit 1; }
	mv $@.new $@

$(METAL_ECO_CHECKS)/cells_eco.txt: $(METAL_ECO_FINAL)/nacrite.odb scripts/metal_eco_cells.tcl
	mkdir -p $(@D)
	CELLS_DB=$< CELLS_LIST=$@.new $(OPENROAD) scripts/metal_eco_cells.tcl > $(@D)/cells_eco.log 2>&1 \
	    || { tail -20 $(@D)/cells_eco.log; exit 1; }
	mv $@.new $@

$(METAL_ECO_CHECKS)/cells.txt: $(METAL_ECO_CHECKS)/cells_release.txt $(METAL_ECO_CHECKS)/cells_eco.txt scripts/metal_eco_cells.py
	python3 scripts/metal_eco_cells.py $(METAL_ECO_CHECKS)/cells_release.txt $(METAL_ECO_CHECKS)/cells_eco.txt | tee $@.new
	mv $@.new $@

$(METAL_ECO_CHECKS)/xor.txt: $(METAL_ECO_COPY)/nacrite.gds $(METAL_ECO_FINAL)/nacrite.gds scripts/metal_eco_xor.py
	mkdir -p $(@D)
	python3 scripts/metal_eco_xor.py --release $(METAL_ECO_COPY)/nacrite.gds --eco $(METAL_ECO_FINAL)/nacrite.gds > $@.new \
	    || { cat $@.new; exit 1; }
	tail -1 $@.new
	mv $@.new $@

# Equivalence with the intended change, by signoff's own check
$(METAL_ECO_CHECKS)/equiv.txt: $(METAL_ECO_FINAL)/nacrite.odb $(METAL_ECO_FINAL)/nacrite.gds $(METAL_ECO_TARGET)/nacrite.v \
        scripts/metal_eco_equiv.py
	mkdir -p $(@D) $(METAL_ECO_DIR)/signoff
	signoff run signoff/nacrite.toml --only equiv -D final=$(METAL_ECO_FINAL) -D synth=$(METAL_ECO_TARGET)/nacrite.v \
	    --out $(METAL_ECO_DIR)/signoff/equiv > $(METAL_ECO_DIR)/signoff/equiv.log 2>&1 \
	    || tail -5 $(METAL_ECO_DIR)/signoff/equiv.log
	python3 scripts/metal_eco_equiv.py --report $(METAL_ECO_DIR)/signoff/equiv/report.json | tee $@.new
	mv $@.new $@

# Router violations, opens of the rerouted nets, and every other net's
# wires as released
$(METAL_ECO_CHECKS)/route.txt: $(METAL_ECO_FINAL)/nacrite.odb $(METAL_ECO_FINAL)/nacrite.def $(METAL_ECO_COPY)/nacrite.def \
        $(METAL_ECO_REPORTS)/metal_eco_nets.txt scripts/metal_eco_opens.tcl scripts/metal_eco_route.py
	mkdir -p $(@D)
	OPENS_DB=$(METAL_ECO_FINAL)/nacrite.odb OPENS_NETS=$(METAL_ECO_REPORTS)/metal_eco_nets.txt OPENS_REPORT=$(@D)/opens.txt \
	    $(OPENROAD) scripts/metal_eco_opens.tcl > $(@D)/opens.log 2>&1 || { tail -20 $(@D)/opens.log; exit 1; }
	python3 scripts/metal_eco_route.py --drc $(METAL_ECO_REPORTS)/metal_eco_drc.rpt --nets $(METAL_ECO_REPORTS)/metal_eco_nets.txt \
	    --opens $(@D)/opens.txt --release-def $(METAL_ECO_COPY)/nacrite.def --eco-def $(METAL_ECO_FINAL)/nacrite.def | tee $@.new
	mv $@.new $@

# Clock nets' wires against the release's (scripts/clock_wires.tcl)
$(METAL_ECO_CHECKS)/wires_release.txt: $(METAL_ECO_COPY)/nacrite.odb scripts/clock_wires.tcl
	mkdir -p $(@D)
	CLOCK_WIRES_DB=$< CLOCK_WIRES=$@.new $(OPENROAD) scripts/clock_wires.tcl > $(@D)/wires_release.log 2>&1 \
	    || { tail -20 $(@D)/wires_release.log; exit 1; }
	mv $@.new $@

$(METAL_ECO_CHECKS)/wires_eco.txt: $(METAL_ECO_FINAL)/nacrite.odb scripts/clock_wires.tcl
	mkdir -p $(@D)
	CLOCK_WIRES_DB=$< CLOCK_WIRES=$@.new $(OPENROAD) scripts/clock_wires.tcl > $(@D)/wires_eco.log 2>&1 \
	    || { tail -20 $(@D)/wires_eco.log; exit 1; }
	mv $@.new $@

$(METAL_ECO_CHECKS)/clock.txt: $(METAL_ECO_CHECKS)/wires_release.txt $(METAL_ECO_CHECKS)/wires_eco.txt \
        $(METAL_ECO_REPORTS)/metal_eco_nets.txt scripts/compare_clock_wires.py scripts/metal_eco_clock.py
	python3 scripts/compare_clock_wires.py --fail-on-rule $(METAL_ECO_CHECKS)/wires_release.txt $(METAL_ECO_CHECKS)/wires_eco.txt \
	    > $(METAL_ECO_CHECKS)/wires_compare.txt || { cat $(METAL_ECO_CHECKS)/wires_compare.txt; exit 1; }
	python3 scripts/metal_eco_clock.py --compare $(METAL_ECO_CHECKS)/wires_compare.txt \
	    --nets $(METAL_ECO_REPORTS)/metal_eco_nets.txt | tee $@.new
	mv $@.new $@

check-metal-eco: $(METAL_ECO_LISTS)
	grep -h "^metal_eco_[a-z]*: \(PASS\|FAIL\)" $(METAL_ECO_LISTS)

metal-eco: check-metal-eco $(METAL_ECO_VIEWS)
	cat $(METAL_ECO_REPORTS)/metal_eco_summary.rpt

# ------------------------------------------------------------------
# Check self-test
# ------------------------------------------------------------------

# Each check must reject one bad input: a change list that adds, removes,
# moves, resizes or swaps a cell, the copy with one fill cell moved by a
# site, its GDS with a box added on LISD and on M9, the release's own
# synthesised netlist as the target, a router report with one marker, and
# the copy with one clock net's wire taken off, both as a rewired clock net
# and as an open net.
METAL_ECO_SELFTEST := $(METAL_ECO_DIR)/selftest

$(METAL_ECO_SELFTEST)/moved.odb: $(METAL_ECO_FINAL)/nacrite.odb
	mkdir -p $(@D)
	printf '%s\n' \
	    'read_db $<' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    '    if {![[$$inst getMaster] isFiller]} continue' \
	    '    lassign [$$inst getLocation] x y' \
	    '    $$inst setLocation [expr {$$x + 54}] $$y' \
	    '    puts "moved [$$inst getName] by one site"' \
	    '    break' \
	    '}' \
	    'write_db $@' > $(@D)/moved.tcl
	$(OPENROAD) $(@D)/moved.tcl > $(@D)/moved.log 2>&1
	grep "^moved" $(@D)/moved.log

$(METAL_ECO_SELFTEST)/clock_changed.odb: $(METAL_ECO_FINAL)/nacrite.odb $(METAL_ECO_REPORTS)/metal_eco_nets.txt
	mkdir -p $(@D)
	printf '%s\n' \
	    'read_db $<' \
	    'set touched [exec cut -d " " -f 2 $(METAL_ECO_REPORTS)/metal_eco_nets.txt]' \
	    'foreach net [[ord::get_db_block] getNets] {' \
	    '    if {[$$net getSigType] ne "CLOCK" || [$$net getWire] eq "NULL" || [$$net getName] in $$touched} continue' \
	    '    odb::dbWire_destroy [$$net getWire]' \
	    '    puts "unwired [$$net getName]"' \
	    '    break' \
	    '}' \
	    'write_db $@' > $(@D)/clock_changed.tcl
	$(OPENROAD) $(@D)/clock_changed.tcl > $(@D)/clock_changed.log 2>&1
	grep "^unwired" $(@D)/clock_changed.log

$(METAL_ECO_SELFTEST)/base.gds: $(METAL_ECO_FINAL)/nacrite.gds scripts/inject_shape.py
	mkdir -p $(@D)
	python3 scripts/inject_shape.py --gds $< --out $@ --layer 17 0 --box 40.0 80.0 40.2 80.2

$(METAL_ECO_SELFTEST)/supply.gds: $(METAL_ECO_FINAL)/nacrite.gds scripts/inject_shape.py
	mkdir -p $(@D)
	python3 scripts/inject_shape.py --gds $< --out $@ --layer 90 0 --box 40.0 80.0 40.2 80.2

check-metal-eco-selftest: $(METAL_ECO_SELFTEST)/moved.odb $(METAL_ECO_SELFTEST)/clock_changed.odb \
        $(METAL_ECO_SELFTEST)/base.gds $(METAL_ECO_SELFTEST)/supply.gds $(METAL_ECO_CHECKS)/cells_release.txt \
        $(METAL_ECO_CHECKS)/wires_release.txt $(METAL_ECO_CHECKS)/route.txt \
        $(METAL_ECO_COPY)/synth.v $(METAL_ECO_DIR)/lib/.done
	for change in "add spare_g000_extra INVx1_ASAP7_75t_L 10 10" "remove u_warp.diff_clk_buffer" \
	        "move u_ahb.u_rev.u_bit0.u_high 10 10" "resize u_ahb.u_rev.u_bit0.u_high TIEHIx2_ASAP7_75t_L" \
	        "swap u_ahb.u_rev.u_bit0.u_high u_ahb.u_rev.u_bit0.u_low"; do \
	    echo "$$change" > $(METAL_ECO_SELFTEST)/cell_change.txt; \
	    if $(METAL_ECO_ENV) BUILD_DIR=$(METAL_ECO_SELFTEST) METAL_ECO_RELEASE=$(METAL_ECO_COPY)/nacrite.odb \
	            METAL_ECO_CHANGES=$(METAL_ECO_SELFTEST)/cell_change.txt $(OPENROAD) flow/metal_eco.tcl \
	            > $(METAL_ECO_SELFTEST)/cell_change.log 2>&1; then \
	        echo "metal_eco.tcl took '$$change'"; exit 1; fi; \
	    grep "metal_eco: line 1 changes a cell" $(METAL_ECO_SELFTEST)/cell_change.log; \
	done
	CELLS_DB=$(METAL_ECO_SELFTEST)/moved.odb CELLS_LIST=$(METAL_ECO_SELFTEST)/cells_moved.txt $(OPENROAD) \
	    scripts/metal_eco_cells.tcl > $(METAL_ECO_SELFTEST)/cells_moved.log 2>&1
	if python3 scripts/metal_eco_cells.py $(METAL_ECO_CHECKS)/cells_release.txt $(METAL_ECO_SELFTEST)/cells_moved.txt \
	        > $(METAL_ECO_SELFTEST)/cells.log; then cat $(METAL_ECO_SELFTEST)/cells.log; exit 1; fi
	grep "^metal_eco_cells: FAIL, .* 1 differences" $(METAL_ECO_SELFTEST)/cells.log
	for layer in base supply; do \
	    if python3 scripts/metal_eco_xor.py --release $(METAL_ECO_COPY)/nacrite.gds --eco $(METAL_ECO_SELFTEST)/$$layer.gds \
	            > $(METAL_ECO_SELFTEST)/xor_$$layer.log; then cat $(METAL_ECO_SELFTEST)/xor_$$layer.log; exit 1; fi; \
	    grep -E "DIFFERS|^metal_eco_xor: FAIL, .* 1 failures" $(METAL_ECO_SELFTEST)/xor_$$layer.log; \
	done
	signoff run signoff/nacrite.toml --only equiv -D final=$(METAL_ECO_FINAL) -D synth=$(METAL_ECO_COPY)/synth.v \
	    --out $(METAL_ECO_SELFTEST)/equiv > $(METAL_ECO_SELFTEST)/equiv_signoff.log 2>&1 || true
	if python3 scripts/metal_eco_equiv.py --report $(METAL_ECO_SELFTEST)/equiv/report.json \
	        > $(METAL_ECO_SELFTEST)/equiv.log; then cat $(METAL_ECO_SELFTEST)/equiv.log; exit 1; fi
	grep "^metal_eco_equiv: FAIL, equiv fail" $(METAL_ECO_SELFTEST)/equiv.log
	printf '%s\n' 'violation type: Short' '	srcs: net:net1 net:net2' \
	    '	bbox = (40.0000, 80.0000) - (40.0180, 80.0180) on Layer M2' > $(METAL_ECO_SELFTEST)/one_marker.rpt
	if python3 scripts/metal_eco_route.py --drc $(METAL_ECO_SELFTEST)/one_marker.rpt \
	        --nets $(METAL_ECO_REPORTS)/metal_eco_nets.txt --opens $(METAL_ECO_CHECKS)/opens.txt \
	        --release-def $(METAL_ECO_COPY)/nacrite.def --eco-def $(METAL_ECO_FINAL)/nacrite.def \
	        > $(METAL_ECO_SELFTEST)/route.log; then cat $(METAL_ECO_SELFTEST)/route.log; exit 1; fi
	grep "^metal_eco_route: FAIL, 1 router violations" $(METAL_ECO_SELFTEST)/route.log
	grep "^unwired" $(METAL_ECO_SELFTEST)/clock_changed.log | sed 's/^unwired/routed/; s/$$/ clock/' \
	    | cat $(METAL_ECO_REPORTS)/metal_eco_nets.txt - > $(METAL_ECO_SELFTEST)/open_nets.txt
	OPENS_DB=$(METAL_ECO_SELFTEST)/clock_changed.odb OPENS_NETS=$(METAL_ECO_SELFTEST)/open_nets.txt \
	    OPENS_REPORT=$(METAL_ECO_SELFTEST)/opens.txt $(OPENROAD) scripts/metal_eco_opens.tcl > $(METAL_ECO_SELFTEST)/opens.log 2>&1
	if python3 scripts/metal_eco_route.py --drc $(METAL_ECO_REPORTS)/metal_eco_drc.rpt \
	        --nets $(METAL_ECO_SELFTEST)/open_nets.txt --opens $(METAL_ECO_SELFTEST)/opens.txt \
	        --release-def $(METAL_ECO_COPY)/nacrite.def --eco-def $(METAL_ECO_FINAL)/nacrite.def \
	        > $(METAL_ECO_SELFTEST)/route_open.log; then cat $(METAL_ECO_SELFTEST)/route_open.log; exit 1; fi
	grep "^metal_eco_route: FAIL, 0 router violations, [0-9]* nets rerouted, 1 open" $(METAL_ECO_SELFTEST)/route_open.log
	CLOCK_WIRES_DB=$(METAL_ECO_SELFTEST)/clock_changed.odb CLOCK_WIRES=$(METAL_ECO_SELFTEST)/wires_changed.txt \
	    $(OPENROAD) scripts/clock_wires.tcl > $(METAL_ECO_SELFTEST)/wires_changed.log 2>&1
	python3 scripts/compare_clock_wires.py --fail-on-rule $(METAL_ECO_CHECKS)/wires_release.txt \
	    $(METAL_ECO_SELFTEST)/wires_changed.txt > $(METAL_ECO_SELFTEST)/wires_compare.txt
	if python3 scripts/metal_eco_clock.py --compare $(METAL_ECO_SELFTEST)/wires_compare.txt \
	        --nets $(METAL_ECO_REPORTS)/metal_eco_nets.txt > $(METAL_ECO_SELFTEST)/clock.log; then \
	    cat $(METAL_ECO_SELFTEST)/clock.log; exit 1; fi
	grep "^metal_eco_clock: FAIL" $(METAL_ECO_SELFTEST)/clock.log
	@echo "check-metal-eco-selftest: PASS, every check rejected its bad input"
