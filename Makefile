# Builds, checks and signs off the fronthaul latency tester core
#
#   make test       the landing checks (CI)
#   make views      the hand-off views of both levels in build/views
#   make signoff    release 1.1 rebuilt from a clean checkout, the ECOs of releases
#                   1.2 and 1.3 on it, the views of release 1.3, then sign-off

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Routed levels, and the same after their ECO round, which sign-off reads
PORT_BASE = build/fhlt_port/results/ihp-sg13g2/fhlt_port/base
CORE_BASE = build/fhlt_core/results/ihp-sg13g2/fhlt_core/base
PORT_RESULTS = build/fhlt_port/results/ihp-sg13g2/fhlt_port/eco
CORE_RESULTS = build/fhlt_core/results/ihp-sg13g2/fhlt_core/eco
PORT_THREADS ?= 8
CORE_THREADS ?= 8
# Hold uncertainty at the partitions' clock pins in the top's ECO round;
# empty: the SDC's own 0.05 ns. The partition's models carry the derates of
# their checks and are written at the top's transitions, so they read hold
# into the partitions at or below flat timing (doc/generated/model_against_flat.rst).
CORE_PARTITION_HOLD_UNCERTAINTY ?=
# Setup margin of the top's ECO round: the top built on the release 1.1
# models left 0.014 ns on a path inside the register fabric (trial d2)
CORE_ECO_SETUP_MARGIN ?= 0.2
# Release 1.2: the statistics-pair change as an ECO on release 1.1's routed
# partition, with the top's layout as released
PAIR_PORT = build/fhlt_port/results/ihp-sg13g2/fhlt_port/pair
PAIR_CORE = build/fhlt_core/results/ihp-sg13g2/fhlt_core/pair
PAIR_PORT_SPEF = build/signoff/fhlt_port_pair_eco/parasitics
PAIR_CORE_SPEF = build/signoff/fhlt_core_pair_eco/parasitics
PAIR_VIEWS = build/views_pair
# Release 1.3: ECOs on release 1.2's routed levels, the time-of-day status
# repair on the top and the SRAM clock on the registers' latency in the
# partition. These are what the own checks and the hand-off read.
PORT_FINAL = build/fhlt_port/results/ihp-sg13g2/fhlt_port/repair
CORE_FINAL = build/fhlt_core/results/ihp-sg13g2/fhlt_core/repair
PORT_FINAL_SPEF = build/signoff/fhlt_port_repair_eco/parasitics
CORE_FINAL_SPEF = build/signoff/fhlt_core_repair_eco/parasitics
FINAL_VIEWS = build/views_repair
export FLAT_NETLIST_fhlt_port = $(CURDIR)/$(PORT_FINAL)/6_final.v
export FLAT_NETLIST_fhlt_core = $(CURDIR)/$(CORE_FINAL)/6_final.v
export FLAT_PARASITICS_fhlt_port = $(CURDIR)/$(PORT_FINAL_SPEF)
export FLAT_PARASITICS_fhlt_core = $(CURDIR)/$(CORE_FINAL_SPEF)
$(foreach corner,slow typ fast,$(eval export FLAT_MODEL_$(corner) = $(CURDIR)/$(FINAL_VIEWS)/fhlt_port/fhlt_port_$(corner).lib))
$(foreach corner,slow typ fast,$(eval export FLAT_TOP_MODEL_$(corner) = $(CURDIR)/$(FINAL_VIEWS)/fhlt_core/fhlt_core_$(corner).lib))
# RECORD=--record writes the sign-off figures into runs/signoff.csv
RECORD ?=
# Name of the run that the views' manifest and the budget table give
RUN_NAME ?= local

.PHONY: test bench coverage ci-bench ci-coverage ci-flow ci-early ci-floorplan four-state \
	port-place port-route port-eco port-views views views-port views-core core-place core-route core-eco signoff signoff-port signoff-core \
	own-checks scan-shift floorplan-check tap-report hold-buffers tm2-spacing flat-timing model-timing htree-layers \
	antenna-strict port-context

# Landing checks
test: ci-bench ci-coverage ci-flow ci-floorplan ci-early
	@echo "landing checks: 5 passed, 0 failed"

bench: repair-source
	signoff run signoff/fhlt_core_repair.toml --only lock,design,bench --out build/signoff/bench_core

# The bench, mutants and coverage of release 1.3, on the patched copy of the RTL
ci-bench: repair-source
	signoff run signoff/fhlt_core_repair.toml --only lock,design,bench,mutants --out build/signoff/ci_core_bench
	signoff run signoff/fhlt_port_repair.toml --only lock,design,bench,mutants --out build/signoff/ci_port_bench

ci-coverage coverage: repair-source
	signoff run signoff/fhlt_core_repair.toml --only coverage --out build/signoff/coverage_core
	signoff run signoff/fhlt_port_repair.toml --only coverage --out build/signoff/coverage_port

# Partition through detailed placement, and the top's synthesis
ci-flow:
	$(MAKE) -C flow/fhlt_port place NUM_CORES=$(PORT_THREADS)
	openroad -no_init -exit scripts/ci_placed.tcl
	$(MAKE) -C flow/fhlt_core netlist NUM_CORES=$(CORE_THREADS)

ci-floorplan:
	CHECK_ODB=$(PORT_BASE)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

ci-early:
	signoff run signoff/fhlt_port.toml --early $(PORT_BASE)/3_place.odb --out build/signoff/ci_port_early
	signoff run signoff/fhlt_core.toml --early $(CORE_BASE)/1_2_yosys.v --out build/signoff/ci_core_early

four-state:
	scripts/four_state.sh $(PAIR_PORT)/1_2_yosys.v $(CORE_FINAL)/1_2_yosys.v

# Full build, partition first: its views and GDS feed the top
port-place:
	$(MAKE) -C flow/fhlt_port place NUM_CORES=$(PORT_THREADS)

port-route: port-place
	$(MAKE) -C flow/fhlt_port cts route finish NUM_CORES=$(PORT_THREADS)

# ECO round of a routed level: what is left after routing is repaired on the
# sign-off extraction, and the result is the level's eco variant. The
# partition's round also takes the stricter antenna deck's findings. A second
# extraction of the eco variant feeds the partition's views and the own checks.
port-eco: port-route
	$(MAKE) build/fhlt_port/eco/done

build/fhlt_port/eco/done: $(PORT_BASE)/6_final.odb flow/scripts/eco.tcl scripts/antenna_strict.sh
	-NUM_CORES=$(PORT_THREADS) scripts/antenna_strict.sh $(PORT_BASE)/6_final.gds fhlt_port build/fhlt_port/eco/strict
	signoff run signoff/fhlt_port.toml --only parasitics -D variant=base --out build/signoff/fhlt_port_routed
	$(MAKE) -C flow/fhlt_port eco NUM_CORES=$(PORT_THREADS) ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_port_routed/parasitics \
	  ECO_ANTENNA_RDB=$(CURDIR)/build/fhlt_port/eco/strict/antenna_strict.lyrdb
	signoff run signoff/fhlt_port.toml --only parasitics --out build/signoff/fhlt_port_eco
	touch $@

port-views: port-eco
	$(MAKE) -C flow/fhlt_port views VIEW_STAGE=6_final NUM_CORES=$(PORT_THREADS)

core-place: port-views
	$(MAKE) -C flow/fhlt_core place NUM_CORES=$(CORE_THREADS)

core-route: core-place
	$(MAKE) -C flow/fhlt_core cts route finish NUM_CORES=$(CORE_THREADS)

core-eco: core-route
	$(MAKE) build/fhlt_core/eco/done

build/fhlt_core/eco/done: $(CORE_BASE)/6_final.odb $(PORT_RESULTS)/6_final.odb flow/scripts/eco.tcl
	signoff run signoff/fhlt_core.toml --only parasitics -D variant=base --out build/signoff/fhlt_core_routed
	$(MAKE) -C flow/fhlt_core eco NUM_CORES=$(CORE_THREADS) ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_core_routed/parasitics \
	  ECO_PARTITION_HOLD_UNCERTAINTY=$(CORE_PARTITION_HOLD_UNCERTAINTY) ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN)
	signoff run signoff/fhlt_core.toml --only parasitics --out build/signoff/fhlt_core_eco
	touch $@

# Hand-off views of both levels, from the layouts after the ECO round
# The committed copies under views/ are compared with these by sign-off.
views: views-port views-core
	VIEWS_RUN=$(RUN_NAME) python3 scripts/views_manifest.py build/views

views-port: port-views
	$(MAKE) -C flow/fhlt_port handoff NUM_CORES=$(PORT_THREADS)

# The top's three timing models are written side by side, a session each
views-core: core-eco
	$(MAKE) -j3 -C flow/fhlt_core handoff NUM_CORES=$(CORE_THREADS)

signoff-port: views-port
	signoff run signoff/fhlt_port.toml

signoff-core: views-core signoff-port
	signoff run signoff/fhlt_core.toml

# The project's own checks on the levels after their ECO round
# Flat timing and the tap report read signoff's extraction of those layouts.
own-checks: four-state scan-shift floorplan-check tap-report hold-buffers tm2-spacing flat-timing model-timing \
	htree-layers antenna-strict

scan-shift:
	NETLIST_ODB=$(PORT_FINAL)/6_final.odb openroad -no_init -exit scripts/write_netlist.tcl
	scripts/scan_shift.sh build/fhlt_port/final.v
	scripts/scan_shift.sh build/fhlt_port/final.v $(CORE_FINAL)/6_final.v

floorplan-check:
	CHECK_ODB=$(PORT_FINAL)/6_final.odb openroad -no_init -exit scripts/check_floorplan.tcl

tap-report:
	tclsh scripts/tap_report.tcl -odb $(CORE_FINAL)/6_final.odb \
	  -port_odb $(PORT_FINAL)/6_final.odb -port_parasitics $(PORT_FINAL)/6_final.spef -views $(FINAL_VIEWS)/fhlt_port \
	  -spef_slow $(CORE_FINAL_SPEF)/slow_1p08V_125C.spef \
	  -spef_fast $(CORE_FINAL_SPEF)/fast_1p32V_m40C.spef \
	  -port_spef_slow $(PORT_FINAL_SPEF)/slow_1p08V_125C.spef \
	  -port_spef_fast $(PORT_FINAL_SPEF)/fast_1p32V_m40C.spef

hold-buffers:
	HOLD_ODB=$(PORT_FINAL)/6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl
	HOLD_ODB=$(CORE_FINAL)/6_final.odb openroad -no_init -exit scripts/hold_buffers.tcl

tm2-spacing:
	$${PYTHON_EXE:-python3} scripts/tm2_spacing.py $(CORE_FINAL)/6_final.gds fhlt_core

# Flat timing also gives the slack through each pin group, written as a table
# for the integration notes
flat-timing:
	sta -no_init -exit scripts/flat_timing.tcl
	$${PYTHON_EXE:-python3} scripts/budget_table.py --run $(RUN_NAME) build/flat_timing/fhlt_core build/flat_timing/budgets.rst

# The hand-off models against flat timing, pin group by pin group: the core
# flat, the top with the partitions' models, and the top's own model in a
# wrapper, all three with the port budgets counted from the clock's edge.
# The run with the partitions' models also checks that the top's slews at
# their pins lie in the context that the models were written at.
AT_PORT = build/flat_timing/at_port
model-timing:
	rm -rf $(AT_PORT)
	mkdir -p $(AT_PORT)
	status=0; \
	FLAT_BUDGETS_AT_PORT=1 FLAT_OUT=$(AT_PORT)/flat sta -no_init -exit scripts/flat_timing.tcl > $(AT_PORT).flat.log 2>&1 & flat=$$!; \
	FLAT_BUDGETS_AT_PORT=1 FLAT_VIEWS=model FLAT_OUT=$(AT_PORT)/model sta -no_init -exit scripts/flat_timing.tcl > $(AT_PORT).model.log 2>&1 & model=$$!; \
	FLAT_BUDGETS_AT_PORT=1 FLAT_VIEWS=top_model FLAT_OUT=$(AT_PORT)/top_model sta -no_init -exit scripts/flat_timing.tcl > $(AT_PORT).top_model.log 2>&1 & top=$$!; \
	wait $$flat || { status=1; tail -n 3 $(AT_PORT).flat.log; }; \
	wait $$model || { status=1; tail -n 3 $(AT_PORT).model.log; }; \
	wait $$top || { status=1; tail -n 3 $(AT_PORT).top_model.log; }; \
	grep -h "^CONTEXT " $(AT_PORT)/model/func_*.log; \
	$${PYTHON_EXE:-python3} scripts/model_table.py --run $(RUN_NAME) $(AT_PORT)/flat $(AT_PORT)/model $(AT_PORT)/top_model \
	  build/flat_timing/model_against_flat.rst || status=1; \
	exit $$status

# The context of the partition's models, from the top's slews at its pins in
# timing with the models; run after a change of the top, then make views
# again and commit the constraints
port-context:
	FLAT_VIEWS=model FLAT_OUT=build/flat_timing/context sta -no_init -exit scripts/flat_timing.tcl || true
	$${PYTHON_EXE:-python3} scripts/port_context.py build/flat_timing/context/func_slow.log \
	  build/flat_timing/context/func_fast.log constraints

htree-layers:
	python3 scripts/htree_layers.py $(CORE_FINAL)/6_final.def

# The stricter antenna deck on both final GDS files
# The top's GDS holds the four partitions and takes about twice as long.
antenna-strict:
	NUM_CORES=2 scripts/antenna_strict.sh $(PORT_FINAL)/6_final.gds fhlt_port build/antenna_strict/fhlt_port
	NUM_CORES=6 scripts/antenna_strict.sh $(CORE_FINAL)/6_final.gds fhlt_core build/antenna_strict/fhlt_core

# Release 1.1 rebuilt, shown equal to its record
release-1-1: core-eco
	sha256sum --check runs/release_1_1_layouts.sha256

# Release 1.2: the statistics-pair ECO
# The RTL and bench change stands in eco/stats_pair.patch, applied to a copy
# of rtl/, model/ and tb/, so that rtl/ keeps building release 1.1's layout.
PAIR = build/stats_pair
PAIR_SRC = $(PAIR)/src
PAIR_RTL = $(patsubst rtl/%,$(CURDIR)/$(PAIR_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
PORT_PATCH = build/fhlt_port/results/ihp-sg13g2/fhlt_port/patch
KIT_TYP_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: release-1-1 pair-source pair-synth pair-patch pair-port pair-core pair-views pair-port-views pair-core-views \
	signoff-pair-port signoff-pair-core
pair-source: $(PAIR_SRC)/done

$(PAIR_SRC)/done: eco/stats_pair.patch $(wildcard rtl/*.sv model/*.sv tb/*.sv)
	rm -rf $(PAIR_SRC)
	mkdir -p $(PAIR_SRC)
	cp -r rtl model tb $(PAIR_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(PAIR_SRC) < eco/stats_pair.patch
	touch $@

# The new RTL through the partition's own synthesis, as sign-off's files.synth
pair-synth: $(PAIR_PORT)/1_2_yosys.v

$(PAIR_PORT)/1_2_yosys.v: $(PAIR_SRC)/done
	$(MAKE) -C flow/fhlt_port synth FLOW_VARIANT=pair NUM_CORES=$(PORT_THREADS) VERILOG_FILES="$(PAIR_RTL)"

# The edits between the routed start and the new netlist
pair-patch: $(PAIR)/edits.tcl

$(PAIR)/edits.tcl: $(PAIR_PORT)/1_2_yosys.v build/fhlt_port/eco/done scripts/eco_patch.py scripts/flat_netlist.tcl
	FLAT_IN=$(PAIR_PORT)/1_2_yosys.v FLAT_TOP=fhlt_port FLAT_OUT=$(PAIR)/new_flat.v \
	  openroad -no_init -exit scripts/flat_netlist.tcl > $(PAIR)/flat_netlist.log
	python3 scripts/eco_patch.py --liberty $(KIT_TYP_LIB) $(SRAM_TYP_LIB) --routed $(PORT_RESULTS)/6_final.v \
	  --new $(PAIR)/new_flat.v --prefix eco_pair --tcl $@.tmp --report $(PAIR)/patch_report.txt \
	  --frozen $(PAIR)/frozen_except.toml
	diff -u signoff/fhlt_port_pair_except.toml $(PAIR)/frozen_except.toml
	mv $@.tmp $@

# The patch placed and routed on the start, then two ECO rounds of the
# partition's own. The first repairs the new logic on sign-off's extraction of
# the start's nets, with none yet for the new ones, and left -0.73 ns of setup
# at the slow corner (trial e7); the second repairs on the extraction of the
# first's layout, to a margin. Sign-off read 0.42 ns less setup than the
# round's own timing after it (trial e14: +0.368 ns at a margin of 0.3, and
# -0.049 ns in sign-off), hence 0.6.
PORT_ROUND1 = build/fhlt_port/results/ihp-sg13g2/fhlt_port/pair_round1
PORT_PAIR_SETUP_MARGIN ?= 0.6
pair-port: build/fhlt_port/pair/done

build/fhlt_port/pair/done: $(PAIR)/edits.tcl flow/scripts/patch.tcl flow/scripts/eco.tcl scripts/antenna_strict.sh
	mkdir -p build/fhlt_port/pair
	CELLS_ODB=$(PORT_RESULTS)/6_final.odb CELLS_OUT=build/fhlt_port/pair/frozen_cells.txt \
	  openroad -no_init -exit scripts/cell_names.tcl > build/fhlt_port/pair/frozen_cells.log
	$(MAKE) -C flow/fhlt_port patch NUM_CORES=$(PORT_THREADS) PATCH_EDITS=$(CURDIR)/$(PAIR)/edits.tcl
	-NUM_CORES=$(PORT_THREADS) scripts/antenna_strict.sh $(PORT_PATCH)/6_final.gds fhlt_port build/fhlt_port/pair/strict
	signoff run signoff/fhlt_port_pair.toml --only parasitics -D variant=patch --out build/signoff/fhlt_port_patch
	$(MAKE) -C flow/fhlt_port eco NUM_CORES=$(PORT_THREADS) ECO_VARIANT=pair_round1 ECO_FROM=$(CURDIR)/$(PORT_PATCH) \
	  ECO_KEEP_PLACEMENT=$(CURDIR)/build/fhlt_port/pair/frozen_cells.txt \
	  ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_port_patch/parasitics \
	  ECO_ANTENNA_RDB=$(CURDIR)/build/fhlt_port/pair/strict/antenna_strict.lyrdb
	signoff run signoff/fhlt_port_pair.toml --only parasitics -D variant=pair_round1 --out build/signoff/fhlt_port_pair_round1
	$(MAKE) -C flow/fhlt_port eco NUM_CORES=$(PORT_THREADS) ECO_VARIANT=pair ECO_FROM=$(CURDIR)/$(PORT_ROUND1) \
	  ECO_KEEP_PLACEMENT=$(CURDIR)/build/fhlt_port/pair/frozen_cells.txt \
	  ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_port_pair_round1/parasitics ECO_SETUP_MARGIN=$(PORT_PAIR_SETUP_MARGIN)
	signoff run signoff/fhlt_port_pair.toml --only parasitics --out build/signoff/fhlt_port_pair_eco
	touch $@

# The top as released, streamed again with the patched partition inside
pair-core: build/fhlt_core/pair/done

build/fhlt_core/pair/done: release-1-1 pair-port-views
	mkdir -p $(PAIR_CORE) build/fhlt_core/pair build/fhlt_core/logs/ihp-sg13g2/fhlt_core/pair \
	  build/fhlt_core/reports/ihp-sg13g2/fhlt_core/pair
	cp $(CORE_RESULTS)/6_final.odb $(CORE_RESULTS)/6_final.def $(CORE_RESULTS)/6_final.v \
	  $(CORE_RESULTS)/6_final.sdc $(CORE_RESULTS)/6_final.spef $(PAIR_CORE)/
	$(MAKE) -C flow/fhlt_core orfs-do-gds FLOW_VARIANT=pair FHLT_PORT_VARIANT=pair NUM_CORES=$(CORE_THREADS)
	klayout -b -r scripts/gds_no_date.py -rd gds=$(PAIR_CORE)/6_final.gds
	signoff run signoff/fhlt_core_pair.toml --only parasitics --out build/signoff/fhlt_core_pair_eco
	touch $@

# Hand-off views of release 1.2; the committed copies under views/release_1_2
# are compared with these by sign-off
pair-views: pair-port-views pair-core-views
	VIEWS_RUN=$(RUN_NAME) python3 scripts/views_manifest.py $(PAIR_VIEWS)

pair-port-views: build/fhlt_port/pair/done
	$(MAKE) -C flow/fhlt_port handoff NUM_CORES=$(PORT_THREADS) ECO_VARIANT=pair VIEW_VARIANT=pair \
	  VIEWS=$(CURDIR)/build/fhlt_port/views_pair SIGNOFF_SPEF=$(CURDIR)/$(PAIR_PORT_SPEF) \
	  HANDOFF=$(CURDIR)/$(PAIR_VIEWS)/fhlt_port HANDOFF_SPEF=$(CURDIR)/$(PAIR_PORT_SPEF) \
	  HANDOFF_LOGS=$(CURDIR)/build/fhlt_port/handoff_pair

pair-core-views: build/fhlt_core/pair/done pair-port-views
	$(MAKE) -j3 -C flow/fhlt_core handoff NUM_CORES=$(CORE_THREADS) ECO_VARIANT=pair FHLT_PORT_VARIANT=pair \
	  PORT_VIEWS=$(CURDIR)/build/fhlt_port/views_pair VIEWS=$(CURDIR)/build/fhlt_core/views_pair \
	  VIEW_SPEF_DIR=$(CURDIR)/$(PAIR_CORE_SPEF) \
	  HANDOFF=$(CURDIR)/$(PAIR_VIEWS)/fhlt_core HANDOFF_SPEF=$(CURDIR)/$(PAIR_CORE_SPEF) \
	  HANDOFF_LOGS=$(CURDIR)/build/fhlt_core/handoff_pair

signoff-pair-port: pair-views
	signoff run signoff/fhlt_port_pair.toml

signoff-pair-core: pair-views signoff-pair-port
	signoff run signoff/fhlt_core_pair.toml

# Release 1.3: ECOs on release 1.2's routed levels
# The RTL and bench change stands in eco/time_status.patch, applied to a copy
# of release 1.2's patched source.
REPAIR = build/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_RTL = $(patsubst rtl/%,$(CURDIR)/$(REPAIR_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
PORT_SRAM_CLOCK = build/fhlt_port/results/ihp-sg13g2/fhlt_port/sram_clock
CORE_PATCH = build/fhlt_core/results/ihp-sg13g2/fhlt_core/patch

.PHONY: repair-source repair-synth repair-patch repair-port repair-core repair-views repair-port-views repair-core-views \
	signoff-repair-port signoff-repair-core
repair-source: $(REPAIR_SRC)/done

$(REPAIR_SRC)/done: $(PAIR_SRC)/done eco/time_status.patch
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)
	cp -r $(PAIR_SRC)/rtl $(PAIR_SRC)/model $(PAIR_SRC)/tb $(REPAIR_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REPAIR_SRC) < eco/time_status.patch
	touch $@

# Partition: the SRAM clock branch moved onto the registers' latency, then an
# ECO round on sign-off's extraction of the move. The SRAM read paths lose
# the early clock, which no repair can give back, so the round's setup margin
# stays below their slack; the SRAM's write inputs lose their hold margin,
# which the round repairs.
PORT_REPAIR_SETUP_MARGIN ?= 0.3
# The round's own extraction after a trial of the move left -0.009 ns of hold
# at the SRAM inputs (slow corner) where it had repaired to 0 (trial r2)
PORT_REPAIR_HOLD_MARGIN ?= 0.05
# The start's cells stay in place in the round's own legalization, but the
# hold repair may move them to make room: with them locked as well, two
# resizes on the path into u_stats/sum_latch[18] found no room and setup
# missed by 0.252 ns (trial r4). The partition's sign-off keeps its pins and
# outline, not its placement.
# Of the partition's layouts before a round, only the patch's goes through
# the stricter antenna deck. In run clean-6 the deck marked nothing after the
# first round or after the SRAM clock move (12 and 11 minutes each), and the
# final layout is held to it by the own checks.
repair-port: build/fhlt_port/repair/done

build/fhlt_port/repair/done: build/fhlt_port/pair/done flow/scripts/sram_clock.tcl flow/scripts/eco.tcl
	mkdir -p build/fhlt_port/repair
	CELLS_ODB=$(PAIR_PORT)/6_final.odb CELLS_OUT=build/fhlt_port/repair/frozen_cells.txt \
	  openroad -no_init -exit scripts/cell_names.tcl > build/fhlt_port/repair/frozen_cells.log
	$(MAKE) -C flow/fhlt_port sram_clock NUM_CORES=$(PORT_THREADS) SRAM_CLOCK_FROM=pair \
	  SRAM_CLOCK_PARASITICS=$(CURDIR)/$(PAIR_PORT_SPEF)
	signoff run signoff/fhlt_port_repair.toml --only parasitics -D variant=sram_clock --out build/signoff/fhlt_port_sram_clock
	$(MAKE) -C flow/fhlt_port eco NUM_CORES=$(PORT_THREADS) ECO_VARIANT=repair ECO_FROM=$(CURDIR)/$(PORT_SRAM_CLOCK) \
	  ECO_KEEP_PLACEMENT=$(CURDIR)/build/fhlt_port/repair/frozen_cells.txt ECO_HOLD_MOVES=1 \
	  ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_port_sram_clock/parasitics ECO_SETUP_MARGIN=$(PORT_REPAIR_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(PORT_REPAIR_HOLD_MARGIN)
	signoff run signoff/fhlt_port_repair.toml --only parasitics --out build/signoff/fhlt_port_repair_eco
	touch $@

# The hand-off step empties its folder first, so it runs once: called again
# beside the partition's sign-off, it took the SDC views away from the
# sign-off's rebuilt check (build dev-11).
repair-port-views: build/fhlt_port/handoff_repair/done

build/fhlt_port/handoff_repair/done: build/fhlt_port/repair/done $(wildcard constraints/fhlt_port_context_*.sdc)
	$(MAKE) -C flow/fhlt_port handoff NUM_CORES=$(PORT_THREADS) ECO_VARIANT=repair VIEW_VARIANT=repair \
	  VIEWS=$(CURDIR)/build/fhlt_port/views_repair SIGNOFF_SPEF=$(CURDIR)/$(PORT_FINAL_SPEF) \
	  HANDOFF=$(CURDIR)/$(FINAL_VIEWS)/fhlt_port HANDOFF_SPEF=$(CURDIR)/$(PORT_FINAL_SPEF) \
	  HANDOFF_LOGS=$(CURDIR)/build/fhlt_port/handoff_repair CONTEXT_DIR=$(CURDIR)/constraints
	touch $@

# Top: the new RTL through the top's own synthesis, as sign-off's files.synth
# The netlist alone, since the top's database needs the partition's views.
repair-synth: $(CORE_FINAL)/1_2_yosys.v

$(CORE_FINAL)/1_2_yosys.v: $(REPAIR_SRC)/done
	$(MAKE) -C flow/fhlt_core netlist FLOW_VARIANT=repair NUM_CORES=$(CORE_THREADS) VERILOG_FILES="$(REPAIR_RTL)"

# The edits on release 1.2's top, which is release 1.1's after its ECO round
# The new RTL changes two gate inputs of the routed top, so the edits are
# written by hand (eco/time_status_edits.tcl), and checked by simulation
# against the top synthesized from the patched source: every register,
# macro input and output port must agree. Sign-off's equivalence decides.
repair-patch: $(REPAIR)/edits.tcl

$(REPAIR)/edits.tcl: eco/time_status_edits.tcl $(CORE_FINAL)/1_2_yosys.v build/fhlt_core/eco/done \
	  scripts/eco_patch.py scripts/flat_netlist.tcl scripts/edits_netlist.tcl
	FLAT_IN=$(CORE_FINAL)/1_2_yosys.v FLAT_TOP=fhlt_core FLAT_OUT=$(REPAIR)/new_flat.v \
	  FLAT_BLOCKS="build/fhlt_port/views/fhlt_port.lef build/fhlt_port/views/fhlt_port_typ.lib" \
	  openroad -no_init -exit scripts/flat_netlist.tcl > $(REPAIR)/flat_netlist.log
	EDITS_LEFS=build/fhlt_port/views/fhlt_port.lef EDITS_ODB=$(CORE_RESULTS)/6_final.odb EDITS_TCL=eco/time_status_edits.tcl \
	  EDITS_OUT=$(REPAIR)/edited_flat.v openroad -no_init -exit scripts/edits_netlist.tcl > $(REPAIR)/edits_netlist.log
	python3 scripts/eco_patch.py --liberty $(KIT_TYP_LIB) $(SRAM_TYP_LIB) build/fhlt_port/views/fhlt_port_typ.lib \
	  --routed $(REPAIR)/edited_flat.v --new $(REPAIR)/new_flat.v --tcl $(REPAIR)/unused.tcl \
	  --report $(REPAIR)/edits_check.txt --expect-equal
	cp eco/time_status_edits.tcl $@

# The patch placed and routed on the top, with release 1.3's partition
# inside, then an ECO round of the top's own
repair-core: build/fhlt_core/repair/done

REPAIR_CORE_VIEWS = PORT_VIEWS=$(CURDIR)/build/fhlt_port/views_repair FHLT_PORT_VARIANT=repair
# With the clocks' offset, the crossings' hold came to +0.008 ns at the fast
# corner on the round's own extraction after a round that repaired to 0
# (trial t2), so the round repairs to a margin.
CORE_REPAIR_HOLD_MARGIN ?= 0.05
# The stricter antenna deck reads the whole GDS, partitions included. The
# partition's hold repair put a delay cell 99 um from its input rb_wdata[0],
# and with the top's wire to that pin the deck marked it in u_port0 and
# u_port2 (run clean-6), so the round puts a diode at the top beside each
# such pin, found through the partition's database.
build/fhlt_core/repair/done: $(REPAIR)/edits.tcl build/fhlt_port/handoff_repair/done flow/scripts/patch.tcl \
	  flow/scripts/eco.tcl \
	  scripts/antenna_strict.sh
	mkdir -p build/fhlt_core/repair
	CELLS_ODB=$(CORE_RESULTS)/6_final.odb CELLS_OUT=build/fhlt_core/repair/frozen_cells.txt \
	  openroad -no_init -exit scripts/cell_names.tcl > build/fhlt_core/repair/frozen_cells.log
	$(MAKE) -C flow/fhlt_core patch NUM_CORES=$(CORE_THREADS) PATCH_EDITS=$(CURDIR)/$(REPAIR)/edits.tcl \
	  $(REPAIR_CORE_VIEWS)
	-NUM_CORES=$(CORE_THREADS) scripts/antenna_strict.sh $(CORE_PATCH)/6_final.gds fhlt_core build/fhlt_core/repair/strict
	signoff run signoff/fhlt_core_repair.toml --only parasitics -D variant=patch --out build/signoff/fhlt_core_patch
	$(MAKE) -C flow/fhlt_core eco NUM_CORES=$(CORE_THREADS) ECO_VARIANT=repair ECO_FROM=$(CURDIR)/$(CORE_PATCH) \
	  ECO_KEEP_PLACEMENT=$(CURDIR)/build/fhlt_core/repair/frozen_cells.txt \
	  ECO_PARASITICS=$(CURDIR)/build/signoff/fhlt_core_patch/parasitics ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN) \
	  ECO_CROSSING_SDC=$(CURDIR)/constraints/fhlt_core_func.sdc ECO_HOLD_MARGIN=$(CORE_REPAIR_HOLD_MARGIN) \
	  ECO_ANTENNA_RDB=$(CURDIR)/build/fhlt_core/repair/strict/antenna_strict.lyrdb \
	  ECO_BLOCK_ODB=$(CURDIR)/$(PORT_FINAL)/6_final.odb $(REPAIR_CORE_VIEWS)
	signoff run signoff/fhlt_core_repair.toml --only parasitics --out build/signoff/fhlt_core_repair_eco
	touch $@

# Hand-off views of release 1.3; the committed copies under views/release_1_3
# are compared with these by sign-off
repair-views: repair-port-views repair-core-views
	VIEWS_RUN=$(RUN_NAME) python3 scripts/views_manifest.py $(FINAL_VIEWS)

repair-core-views: build/fhlt_core/repair/done build/fhlt_port/handoff_repair/done
	$(MAKE) -j3 -C flow/fhlt_core handoff NUM_CORES=$(CORE_THREADS) ECO_VARIANT=repair $(REPAIR_CORE_VIEWS) \
	  VIEWS=$(CURDIR)/build/fhlt_core/views_repair VIEW_SPEF_DIR=$(CURDIR)/$(CORE_FINAL_SPEF) \
	  HANDOFF=$(CURDIR)/$(FINAL_VIEWS)/fhlt_core HANDOFF_SPEF=$(CURDIR)/$(CORE_FINAL_SPEF) \
	  HANDOFF_LOGS=$(CURDIR)/build/fhlt_core/handoff_repair

signoff-repair-port: repair-views
	signoff run signoff/fhlt_port_repair.toml

signoff-repair-core: repair-views signoff-repair-port
	signoff run signoff/fhlt_core_repair.toml

# Release 1.1 rebuilt and checked against its record, the ECOs of releases
# 1.2 and 1.3 on it, then sign-off of release 1.3 and the own checks
# Release 1.1's top, with the partition's views that it reads, and the top's
# patch are made beside the partition's ECOs, which need only its layout. The partition's sign-off run goes on beside
# the top's ECO and the views, and the top's beside the own checks; the top's
# run starts once the partition's has ended, since it reads that verdict.
# Each sign-off run and own check runs even when one before it has failed,
# and the target fails at the end if any did.
signoff:
	$(MAKE) port-eco
	{ $(MAKE) release-1-1 && $(MAKE) repair-patch; } > build/release_1_1.log 2>&1 & top=$$!; \
	$(MAKE) build/fhlt_port/repair/done || { wait $$top; exit 1; }; \
	wait $$top || { tail -20 build/release_1_1.log; exit 1; }
	$(MAKE) repair-port-views
	status=0; \
	signoff run signoff/fhlt_port_repair.toml $(RECORD) > build/signoff_fhlt_port_repair.log 2>&1 & port=$$!; \
	$(MAKE) repair-views || { wait $$port; exit 1; }; \
	wait $$port || status=1; tail -3 build/signoff_fhlt_port_repair.log; \
	signoff run signoff/fhlt_core_repair.toml $(RECORD) > build/signoff_fhlt_core_repair.log 2>&1 & core=$$!; \
	$(MAKE) -k -j3 own-checks || status=1; \
	wait $$core || status=1; tail -3 build/signoff_fhlt_core_repair.log; \
	exit $$status
