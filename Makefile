FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 4

WORK_HOME := $(CURDIR)/build/flow
DESIGN_CONFIG := $(CURDIR)/flow/config.mk
RESULTS := $(WORK_HOME)/results/asap7/rsmp/base
REPORTS := $(WORK_HOME)/reports/asap7/rsmp/base

# DFFHQx4 has no scan twin, and the platform's list overrides any in the design's configuration
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# setup repair at placement, which CI leaves out
RSMP_PLACE_REPAIR ?= 1

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' RSMP_PLACE_REPAIR=$(RSMP_PLACE_REPAIR)

PHONY_OWN := design-shares design-shares-bad reset-sim reset-sim-bad clock-report clock-report-bad scan-shift scan-shift-bad power power-bad \
  power-leakage-bad
.PHONY: $(PHONY_OWN) carry-synth eco-carry eco-carry-bad signoff-base signoff-carry leak-parasitics eco-leak leak-check eco-leak-bad leak-signoff eco-spare spare-check spare-spread eco-spare-bad eco-spare-trial spare-signoff spare-picture vt-picture vt-picture-bad carry-pictures mutant-proofs mutant-proofs-bad ratio-proof ratio-proof-bad restitch picture eco ci ci-function ci-layout model-check bench-36 signoff-function all synth floorplan place cts route timing block-points early check-floorplan check-floorplan-bad \
  signoff model bench clean handoff handoff-compare

all: place

# flow stages, each stage's database kept in $(RESULTS)
synth floorplan place cts route:
	$(ORFS) $@

# slack of each clock at a stage's database, against the constraints as they stand
STAGE ?= 3_place
timing:
	$(ORFS) RSMP_STAGE=$(STAGE) RSMP_REPORTS=$(REPORTS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl

# both block sizes at their first synthesis, each from a copy of the package with its size
block-points:
	for points in 36 48; do \
	  mkdir -p $(WORK_HOME)/n$$points; \
	  sed -E 's/(BLOCK_POINTS = )[0-9]+/\1'$$points'/' rtl/rsmp_pkg.sv > $(WORK_HOME)/n$$points/rsmp_pkg.sv; \
	  $(ORFS) FLOW_VARIANT=n$$points RSMP_PACKAGE=$(WORK_HOME)/n$$points/rsmp_pkg.sv synth || exit 1; \
	done
	for points in 36 48; do \
	  printf 'BLOCK_POINTS %s: ' $$points; \
	  awk '/cells$$/ && !done { print $$1 " cells"; done = 1 } /Chip area/ { print $$NF " um2" }' \
	    $(WORK_HOME)/reports/asap7/rsmp/n$$points/synth_stat.txt | paste -sd ' '; \
	done

# one-off: chains of a clock-tree database stitched column by column, stitched again in band order
restitch:
	$(ORFS) RUN_LOG_NAME_STEM=4_2_restitch run RUN_SCRIPT=$(CURDIR)/flow/restitch.tcl

# picture of a stage's database, cells coloured by unit where their names keep it
picture:
	DESIGN=$(RESULTS)/$(STAGE).odb BOXES=$(WORK_HOME)/$(STAGE)_boxes.txt openroad -exit -no_splash scripts/layout_picture.tcl
	$(PYTHON) scripts/layout_picture.py $(WORK_HOME)/$(STAGE)_boxes.txt $(WORK_HOME)/$(STAGE).png

# checks on the placed design
early:
	signoff run signoff/rsmp.toml --early $(RESULTS)/3_place.odb --out $(WORK_HOME)/early -j $(NUM_CORES)

check-floorplan:
	DESIGN=$(RESULTS)/3_place.odb CONFIG=flow/config.mk PIN_ORDER=flow/pin_order.tcl \
	  SYNTH_STAT=$(REPORTS)/synth_stat.txt openroad -exit -no_splash scripts/check_floorplan.tcl

# the check must reject a floorplan that breaks the plan, with its own verdict rather than a crash
check-floorplan-bad:
	DESIGN=tests/cases/floorplan_bad/placed.def CONFIG=tests/cases/floorplan_bad/config.mk \
	  PIN_ORDER=flow/pin_order.tcl SYNTH_STAT=tests/cases/floorplan_bad/synth_stat.txt \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(WORK_HOME)/check_floorplan_bad.log 2>&1; \
	  status=$$?; cat $(WORK_HOME)/check_floorplan_bad.log; \
	  test $$status -ne 0 && grep -q '^check_floorplan: [1-9][0-9]* failed' $(WORK_HOME)/check_floorplan_bad.log

# The whole flow from the committed files: the flow to GDS with its ECO (the base database), sign-off's parasitics of
# it and the swap to higher threshold voltages, then the release run of the swapped database beside the swap check's
# bad input, the project's own measurements with their bad inputs and the hand-off views. Every check after the swap
# runs even when an earlier one fails, and the target fails if any did. The base database's release run is
# signoff-base. The ECOs of releases 1.1 and 1.3 (eco-carry, eco-spare and their checks) ran on the databases of
# commit af733b4 and are not part of this flow.
signoff:
	$(ORFS) finish && $(MAKE) eco && $(ORFS) gds
	$(MAKE) leak-parasitics
	$(MAKE) eco-leak
	$(MAKE) leak-signoff

# Release 1.3's release run beside the spare stage's bad input, the metal-only trial, the own measurements with their
# bad inputs and the hand-off, in streams of their own; power comes before the targets that read its activity. Each
# target's output is kept in the streams folder and shown at the end.
SPARE_STREAMS := power,power-leakage-bad,handoff,handoff-compare clock-report,clock-report-bad,eco-spare-bad,spare-spread \
  design-shares,design-shares-bad,scan-shift,scan-shift-bad,reset-sim,reset-sim-bad,power-bad,vt-picture-bad eco-spare-trial
SPARE_FINAL = FINAL_RESULTS=$(SPARE_RESULTS) STITCH_LOG=$(CARRY_REPORTS)/eco_carry.txt TRIAL_THREADS=4 \
  SPARE_LIST=$(SPARE_HOME)/rsmp_spares.csv
spare-signoff:
	test -n "$(SPARE_HOME)" && rm -rf $(SPARE_HOME)/streams && mkdir -p $(SPARE_HOME)/streams
	signoff run signoff/rsmp_spare.toml --release -j $(LEAK_SIGNOFF_CORES) > $(SPARE_HOME)/streams/signoff-spare.log 2>&1 & \
	  release=$$!; jobs=""; \
	for stream in $(SPARE_STREAMS); do \
	  ( for check in $$(echo $$stream | tr , ' '); do \
	      $(MAKE) --no-print-directory $$check $(SPARE_FINAL) > $(SPARE_HOME)/streams/$$check.log 2>&1 || \
	        echo $$check >> $(SPARE_HOME)/streams/failed; \
	    done ) & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job; done; \
	wait $$release || echo signoff-spare >> $(SPARE_HOME)/streams/failed; \
	for stream in $(SPARE_STREAMS); do \
	  for check in $$(echo $$stream | tr , ' '); do echo "== $$check"; cat $(SPARE_HOME)/streams/$$check.log; done; \
	done; \
	echo "== signoff-spare"; cat $(SPARE_HOME)/streams/signoff-spare.log; \
	failed=$$(cat $(SPARE_HOME)/streams/failed 2>/dev/null | tr '\n' ' '); \
	echo "make signoff: failed: $${failed:-none}"; test -z "$$failed"

# The release run beside the swap check's bad input, the own measurements with their bad inputs and the hand-off on
# the swapped database, in three streams of their own.
LEAK_STREAMS := power,power-leakage-bad,handoff,handoff-compare clock-report,clock-report-bad,eco-leak-bad \
  design-shares,design-shares-bad,scan-shift,scan-shift-bad,reset-sim,reset-sim-bad,power-bad,vt-picture-bad
LEAK_SIGNOFF_CORES := 8
leak-signoff:
	test -n "$(LEAK_HOME)" && rm -rf $(LEAK_HOME)/streams && mkdir -p $(LEAK_HOME)/streams
	signoff run signoff/rsmp_leak.toml --release -j $(LEAK_SIGNOFF_CORES) > $(LEAK_HOME)/streams/signoff-leak.log 2>&1 & \
	  release=$$!; jobs=""; \
	for stream in $(LEAK_STREAMS); do \
	  ( for check in $$(echo $$stream | tr , ' '); do \
	      $(MAKE) --no-print-directory $$check $(LEAK_FINAL) > $(LEAK_HOME)/streams/$$check.log 2>&1 || \
	        echo $$check >> $(LEAK_HOME)/streams/failed; \
	    done ) & jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job; done; \
	wait $$release || echo signoff-leak >> $(LEAK_HOME)/streams/failed; \
	for stream in $(LEAK_STREAMS); do \
	  for check in $$(echo $$stream | tr , ' '); do echo "== $$check"; cat $(LEAK_HOME)/streams/$$check.log; done; \
	done; \
	echo "== signoff-leak"; cat $(LEAK_HOME)/streams/signoff-leak.log; \
	failed=$$(cat $(LEAK_HOME)/streams/failed 2>/dev/null | tr '\n' ' '); \
	echo "make signoff: failed: $${failed:-none}"; test -z "$$failed"

# release runs of releases 1.0 and 1.1 on their databases
signoff-base:
	signoff run signoff/rsmp.toml --release -j $(NUM_CORES)

signoff-carry:
	signoff run signoff/rsmp_carry.toml --release -j $(NUM_CORES)

# sign-off's parasitics of the base database, which the swap is timed with
LEAK_PARASITICS := $(WORK_HOME)/leak-parasitics
leak-parasitics:
	signoff run signoff/rsmp.toml --only parasitics -j $(NUM_CORES) --out $(LEAK_PARASITICS)
	test -s $(LEAK_PARASITICS)/parasitics/SS.spef

# hand-off views of the routed block: GDS, abstract LEF, netlist, SPEF, the resolved SDC of each mode, and a late
# and an early timing view of each mode at each corner. Each session runs on one thread and at most four run side
# by side. The netlist is characterized for the views from the resolved constraints, and each view is written
# from its characterization in a short session of the block's wrapper. With SPARE_LIST (release 1.3), the spare
# list goes with them.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_JOBS := 4
HANDOFF_STEPS := abstract sdc:func sdc:shift
HANDOFF_CORNERS := func:SS func:TT func:FF shift:SS shift:TT shift:FF

# sessions of scripts/handoff.tcl, each step NAME, NAME:MODE or NAME:MODE:CORNER, written to folder $(2)
define handoff_sessions
printf '%s\n' $(1) | xargs -n 1 -P $(HANDOFF_JOBS) sh -c 'set -- $$(echo $$0 | tr : " "); \
  DESIGN=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef OUT=$(2) STEP=$$1 MODE=$$2 CORNER=$$3 \
    timeout 1800 openroad -exit -no_splash -threads 1 scripts/handoff.tcl > $(2)/logs/$$(echo $$0 | tr : -).log 2>&1'; \
failed=""; for step in $(1); do \
  log=$(2)/logs/$$(echo $$step | tr : -).log; grep -h '^handoff: ' $$log; grep -q '^handoff: PASS' $$log || failed=yes; \
done; \
test -z "$$failed"
endef

handoff:
	test -n "$(HANDOFF)" && rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/rsmp.gds
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/rsmp.spef
	$(call handoff_sessions,$(HANDOFF_STEPS),$(HANDOFF))
	$(call handoff_sessions,$(addprefix liberty:,$(HANDOFF_CORNERS)),$(HANDOFF))
	$(call handoff_sessions,$(addprefix view:,$(HANDOFF_CORNERS)),$(HANDOFF))
	$(PYTHON) scripts/pin_list.py $(HANDOFF)/rsmp.lef --netlist $(HANDOFF)/rsmp.v --out $(HANDOFF)/rsmp_pins.csv
	for patch in missing_pins broken_rect; do \
	  sed -f tests/cases/pins_bad/$$patch.sed $(HANDOFF)/rsmp.lef > $(HANDOFF)/logs/pins_bad_$$patch.lef; \
	  $(PYTHON) scripts/pin_list.py $(HANDOFF)/logs/pins_bad_$$patch.lef --netlist $(HANDOFF)/rsmp.v \
	    --out $(HANDOFF)/logs/pins_bad_$$patch.csv > $(HANDOFF)/logs/pins_bad_$$patch.log 2>&1; \
	  status=$$?; cat $(HANDOFF)/logs/pins_bad_$$patch.log; \
	  test $$status -eq 1 && tail -1 $(HANDOFF)/logs/pins_bad_$$patch.log | grep -q '^pin_list: FAIL' || exit 1; \
	done
	grep -q '^FAIL port smp_valid of the netlist has no pin' $(HANDOFF)/logs/pins_bad_missing_pins.log
	grep -q '^FAIL pin tph_valid has no shape' $(HANDOFF)/logs/pins_bad_missing_pins.log
	grep -q '^pin_list: FAIL .*RECT of pin rst_n has 3 values' $(HANDOFF)/logs/pins_bad_broken_rect.log
	test -s $(OWN_HOME)/power/saif/rsmp_full.saif && test -s $(OWN_HOME)/power/saif/rsmp_idle.saif || \
	  { echo "handoff: FAIL no activity in $(OWN_HOME)/power/saif, which make power writes"; exit 1; }
	cp $(OWN_HOME)/power/saif/rsmp_full.saif $(OWN_HOME)/power/saif/rsmp_idle.saif $(HANDOFF)
	if [ -n "$(SPARE_LIST)" ]; then cp $(SPARE_LIST) $(HANDOFF)/rsmp_spares.csv; fi

# slack at every signal port from the routed block and from its timing views, in each mode at each corner, and
# then the same comparison of bad functional SS views, which it must reject: the arcs of smp_data[3] removed, the
# hold check of smp_valid 3 ps optimistic, the setup check of tph_valid far too pessimistic, and no logs but the
# functional SS ones
HANDOFF_COMPARE := $(addprefix flat:,$(HANDOFF_CORNERS)) $(addprefix model:,$(HANDOFF_CORNERS))
HANDOFF_BAD := $(HANDOFF)/bad
handoff-compare:
	$(call handoff_sessions,$(HANDOFF_COMPARE),$(HANDOFF))
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF)/logs
	test -n "$(HANDOFF)" && rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/logs
	cp $(HANDOFF)/rsmp.v $(HANDOFF)/rsmp.lef $(HANDOFF)/rsmp_model.sdc $(HANDOFF)/rsmp_func.sdc $(HANDOFF_BAD)
	cp $(HANDOFF)/logs/flat-func-SS.log $(HANDOFF_BAD)/logs
	for view in late early; do \
	  sed -f tests/cases/handoff_bad/remove_arcs.sed $(HANDOFF)/rsmp_SS_$$view.lib | \
	    sed -f tests/cases/handoff_bad/optimistic_hold.sed | sed -f tests/cases/handoff_bad/pessimistic_setup.sed \
	    > $(HANDOFF_BAD)/rsmp_SS_$$view.lib; \
	done
	$(call handoff_sessions,model:func:SS,$(HANDOFF_BAD))
	$(PYTHON) scripts/handoff_compare.py $(HANDOFF_BAD)/logs > $(HANDOFF_BAD)/compare.log; \
	  status=$$?; cat $(HANDOFF_BAD)/compare.log; test $$status -ne 0 && \
	  grep -q '^miss: func SS smp_data\[3\] setup: no arc' $(HANDOFF_BAD)/compare.log && \
	  grep -q '^handoff_compare: FAIL func SS smp_valid hold: view +[23]\.[0-9]* ps optimistic' $(HANDOFF_BAD)/compare.log && \
	  grep -q '^handoff_compare: FAIL func SS tph_valid setup: view [0-9.]* ps pessimistic, more than 10 ps' \
	    $(HANDOFF_BAD)/compare.log && \
	  grep -q '^handoff_compare: FAIL no log .*/flat-func-TT.log' $(HANDOFF_BAD)/compare.log && \
	  grep -q '^handoff_compare: FAIL no port compared in shift SS' $(HANDOFF_BAD)/compare.log

# ECO on the routed and filled database: cells on the last setup misses at SS become SLVT, endpoints under the hold
# target at any corner and mode get buffers, and the final report is made again from the changed database. Hold is
# read in one session per corner and mode, before and after.
ECO_HOME := $(WORK_HOME)/eco
ECO_SCANS := SS:func SS:shift TT:func TT:shift FF:func FF:shift
ECO_FILL := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# hold scans of database $(1) with parasitics $(2) into folder $(3)
define eco_scans
mkdir -p $(3); jobs=""; for scan in $(ECO_SCANS); do \
  corner=$${scan%%:*}; mode=$${scan#*:}; \
  ECO_STEP=scan ECO_INPUT=$(1) ECO_SPEF=$(2) ECO_WORK=$(3) ECO_CORNER=$$corner ECO_MODE=$$mode \
    ECO_LIST=$(3)/$$corner-$$mode.tsv timeout 1200 openroad -exit -no_splash -threads 1 flow/eco_hold.tcl \
    > $(3)/$$corner-$$mode.log 2>&1 & \
  jobs="$$jobs $$!"; \
done; \
failed=""; for job in $$jobs; do wait $$job || failed=yes; done; \
grep -h '^eco_hold: ' $(3)/*.log; test -z "$$failed"
endef

eco:
	rm -rf $(ECO_HOME); mkdir -p $(ECO_HOME)
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill_routed.odb
	ECO_INPUT=$(RESULTS)/6_1_fill_routed.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_OUTPUT=$(ECO_HOME)/6_1_fill_vt.odb \
	  ECO_REPORT=$(REPORTS)/eco_vt.txt openroad -exit -no_splash -threads $(NUM_CORES) flow/eco_vt.tcl
	$(call eco_scans,$(ECO_HOME)/6_1_fill_vt.odb,$(RESULTS)/6_final.spef,$(ECO_HOME)/before)
	ECO_STEP=repair ECO_INPUT=$(ECO_HOME)/6_1_fill_vt.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_WORK=$(ECO_HOME) \
	  ECO_LISTS="$(foreach scan,$(ECO_SCANS),$(ECO_HOME)/before/$(subst :,-,$(scan)).tsv)" ECO_FILL="$(ECO_FILL)" \
	  ECO_OUTPUT=$(RESULTS)/6_1_fill.odb ECO_REPORT=$(REPORTS)/eco_hold.txt \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/eco_hold.tcl > $(ECO_HOME)/repair.log 2>&1; \
	  status=$$?; grep '^eco_hold: ' $(ECO_HOME)/repair.log; test $$status -eq 0
	$(ORFS) do-6_report
	$(call eco_scans,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$(ECO_HOME)/after)
	$(PYTHON) scripts/hold_table.py $(ECO_HOME)/before $(ECO_HOME)/after > $(REPORTS)/eco_hold_table.txt; \
	  status=$$?; cat $(REPORTS)/eco_hold_table.txt; test $$status -eq 0

# Release 1.1's ECO on the released routed database: the patch in eco/ applied to a copy of the flow folder gives
# the new synthesis netlist (the ECO's files.synth), and flow/eco_carry.tcl removes from the database the registers
# that it drops.
# It runs on the release 1.0 database of commit af733b4, whose synthesis did not yet hold the patch's step.
CARRY_HOME := $(WORK_HOME)/carry
CARRY_RESULTS := $(WORK_HOME)/results/asap7/rsmp/carry
CARRY_REPORTS := $(WORK_HOME)/reports/asap7/rsmp/carry

carry-synth:
	test -n "$(CARRY_HOME)" && rm -rf $(CARRY_HOME)/flow && mkdir -p $(CARRY_HOME)
	cp -r flow $(CARRY_HOME)/flow
	patch -p1 --no-backup-if-mismatch -d $(CARRY_HOME) < eco/carry.patch
	$(ORFS) FLOW_VARIANT=carry RSMP_FLOW=$(CARRY_HOME)/flow synth

# the change on the released routed database (after the hold ECO), then the final report and GDS of the new variant
CARRY_ENV = ECO_INPUT=$(RESULTS)/6_final.odb ECO_OLD_NETLIST=$(RESULTS)/1_2_yosys.v \
  ECO_NEW_NETLIST=$(CARRY_RESULTS)/1_2_yosys.v
eco-carry:
	mkdir -p $(CARRY_HOME) $(CARRY_RESULTS) $(CARRY_REPORTS)
	ECO_STEP=apply $(CARRY_ENV) ECO_STITCH_LOG=$(STITCH_LOG) ECO_OUTPUT=$(CARRY_RESULTS)/6_1_fill.odb \
	  ECO_REPORT=$(CARRY_REPORTS)/eco_carry.txt ECO_FILL="$(ECO_FILL)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/eco_carry.tcl > $(CARRY_HOME)/eco_carry.log 2>&1; \
	  status=$$?; grep '^eco_carry: ' $(CARRY_HOME)/eco_carry.log; test $$status -eq 0
	cp $(RESULTS)/6_1_fill.sdc $(CARRY_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=carry do-6_report
	$(ORFS) FLOW_VARIANT=carry do-gds

# pictures of the change: the removed registers before and the new tie cells after, with the nets that lost or
# gained a pin and are not clock or scan-enable nets (a glob's '??' matches an escaped bracket)
CARRY_AREA := 80.0 20.0 92.0 32.0
CARRY_NETS := _005330_ _005331_ _008532_ net31770
CARRY_CELLS := $(foreach bit,31 32 33,u_ramp.product_carry??$(bit)??*_DFFE_PP_)
carry-pictures:
	mkdir -p $(CARRY_HOME)
	DESIGN=$(RESULTS)/6_final.odb AREA='$(CARRY_AREA)' CELLS='$(CARRY_CELLS)' NETS='$(CARRY_NETS)' \
	  OUT=$(CARRY_HOME)/before.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads 1 scripts/area_picture.tcl
	DESIGN=$(CARRY_RESULTS)/6_final.odb AREA='$(CARRY_AREA)' CELLS='eco_carry_tie_*' NETS='$(CARRY_NETS)' \
	  OUT=$(CARRY_HOME)/after.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads 1 scripts/area_picture.tcl

# the guard must stop the change when the new netlist drops a register that has no tied input
eco-carry-bad:
	mkdir -p $(CARRY_HOME)
	sed -f tests/cases/carry_bad/rename_register.sed $(CARRY_RESULTS)/1_2_yosys.v > $(CARRY_HOME)/bad_netlist.v
	ECO_STEP=check $(CARRY_ENV) ECO_NEW_NETLIST=$(CARRY_HOME)/bad_netlist.v \
	  openroad -exit -no_splash flow/eco_carry.tcl > $(CARRY_HOME)/eco_carry_bad.log 2>&1; \
	  status=$$?; grep '^eco_carry: ' $(CARRY_HOME)/eco_carry_bad.log; test $$status -eq 1 && \
	  grep -q '^eco_carry: FAIL .*u_ramp.product_carry\[30\]$$_DFFE_PP_, which the new netlist drops, has no tied input' \
	    $(CARRY_HOME)/eco_carry_bad.log

# Leakage recovery on the base database: cells become their twins of a higher threshold voltage where every path
# through them keeps the setup guard at SS (flow/eco_leak.tcl), timed on sign-off's SS parasitics of the base. Flops
# with hold under 20 ps at any corner and mode keep their masters. The result is checked at every corner and mode,
# and only the final report and the GDS are made again.
LEAK_HOME := $(WORK_HOME)/leak
LEAK_RESULTS := $(WORK_HOME)/results/asap7/rsmp/leak
LEAK_REPORTS := $(WORK_HOME)/reports/asap7/rsmp/leak
LEAK_SPEF ?= $(LEAK_PARASITICS)/parasitics/SS.spef
LEAK_THREADS := 8
# the base database's worst setup at SS, as the swap reads it at its start, less 0.5 ps
LEAK_SETUP_MIN = $(shell awk '/^eco_leak: start at SS func: worst setup/ { printf "%.3f", $$8 - 0.5 }' \
  $(LEAK_HOME)/swap.log 2>/dev/null)
LEAK_FINAL = FINAL_RESULTS=$(LEAK_RESULTS)

# checks of database $(1) against the base netlist at every corner and mode, into folder $(2)
define leak_checks
mkdir -p $(2); jobs=""; for scan in $(ECO_SCANS); do \
  corner=$${scan%%:*}; mode=$${scan#*:}; \
  ECO_STEP=check ECO_INPUT=$(1) ECO_START_NETLIST=$(RESULTS)/6_final.v ECO_SPEF=$(LEAK_SPEF) \
    ECO_CORNER=$$corner ECO_MODE=$$mode ECO_WORK=$(2) ECO_SETUP_MIN=$(LEAK_SETUP_MIN) \
    timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_leak.tcl > $(2)/$$corner-$$mode.log 2>&1 & \
  jobs="$$jobs $$!"; \
done; \
failed=""; for job in $$jobs; do wait $$job || failed=yes; done; \
grep -h '^eco_leak: ' $(2)/*.log; test -z "$$failed"
endef

eco-leak:
	test -s $(LEAK_SPEF) || { echo "eco_leak: FAIL no sign-off parasitics $(LEAK_SPEF)"; exit 1; }
	rm -rf $(LEAK_HOME) $(LEAK_RESULTS); mkdir -p $(LEAK_HOME) $(LEAK_RESULTS) $(LEAK_REPORTS)
	$(call eco_scans,$(RESULTS)/6_final.odb,$(LEAK_SPEF),$(LEAK_HOME)/hold)
	ECO_STEP=swap ECO_INPUT=$(RESULTS)/6_final.odb ECO_SPEF=$(LEAK_SPEF) ECO_WORK=$(LEAK_HOME) \
	  ECO_HOLD_LISTS="$(foreach scan,$(ECO_SCANS),$(LEAK_HOME)/hold/$(subst :,-,$(scan)).tsv)" \
	  ECO_OUTPUT=$(LEAK_RESULTS)/6_1_fill.odb ECO_REPORT=$(LEAK_REPORTS)/eco_leak.txt \
	  timeout 7200 openroad -exit -no_splash -threads $(LEAK_THREADS) flow/eco_leak.tcl > $(LEAK_HOME)/swap.log 2>&1; \
	  status=$$?; grep '^eco_leak: ' $(LEAK_HOME)/swap.log; test $$status -eq 0
	$(MAKE) leak-check
	cp $(RESULTS)/6_1_fill.sdc $(LEAK_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=leak do-6_report
	$(ORFS) FLOW_VARIANT=leak do-gds

# the swap's result at every corner and mode, in a make of its own so that the guard is read after the swap
leak-check:
	test -n "$(LEAK_SETUP_MIN)" || { echo "eco_leak: FAIL no start figure in $(LEAK_HOME)/swap.log"; exit 1; }
	$(call leak_checks,$(LEAK_RESULTS)/6_1_fill.odb,$(LEAK_HOME)/check)

# the check must stop a result with a clock buffer and a cell of the worst path swapped
eco-leak-bad:
	mkdir -p $(LEAK_HOME)/bad
	test -n "$(LEAK_SETUP_MIN)" || { echo "eco_leak: FAIL no start figure in $(LEAK_HOME)/swap.log"; exit 1; }
	ECO_STEP=force ECO_INPUT=$(LEAK_RESULTS)/6_final.odb ECO_LIST=tests/cases/leak_bad/force.txt \
	  ECO_OUTPUT=$(LEAK_HOME)/bad/forced.odb openroad -exit -no_splash -threads 1 flow/eco_leak.tcl \
	  > $(LEAK_HOME)/bad/force.log 2>&1 || { cat $(LEAK_HOME)/bad/force.log; exit 1; }
	ECO_STEP=check ECO_INPUT=$(LEAK_HOME)/bad/forced.odb ECO_START_NETLIST=$(RESULTS)/6_final.v \
	  ECO_SPEF=$(LEAK_SPEF) ECO_CORNER=SS ECO_MODE=func ECO_WORK=$(LEAK_HOME)/bad ECO_SETUP_MIN=$(LEAK_SETUP_MIN) \
	  timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_leak.tcl > $(LEAK_HOME)/bad/check.log 2>&1; \
	  status=$$?; grep '^eco_leak: ' $(LEAK_HOME)/bad/check.log; test $$status -eq 1 && \
	  grep -q '^eco_leak: FAIL .* is on a clock network' $(LEAK_HOME)/bad/check.log && \
	  grep -q '^eco_leak: FAIL .* under the guard of 20 ps' $(LEAK_HOME)/bad/check.log

# Release 1.3's spare cells on release 1.2's routed database: scripts/spare_plan.py chooses groups of spares in the
# fill, flow/eco_spare.tcl places them with their tie cells, routes only the tie nets and fills again, and the final
# report and GDS are made again. The result is checked against release 1.2's database and timed at every corner and
# mode on sign-off's parasitics of the new database.
# The stage and its checks run on the release 1.2 database of commit af733b4 (make signoff of that commit).
SPARE_HOME := $(WORK_HOME)/spare
SPARE_RESULTS := $(WORK_HOME)/results/asap7/rsmp/spare
SPARE_REPORTS := $(WORK_HOME)/reports/asap7/rsmp/spare
SPARE_PARASITICS := $(WORK_HOME)/spare-parasitics
SPARE_THREADS := 8
# release 1.2's worst setup at SS less 0.5 ps: +9.105 ps in func and +4,650.777 ps in shift (run leak-1)
SPARE_SETUP_MIN_func := 8.605
SPARE_SETUP_MIN_shift := 4650.277

# timing of database $(1) at every corner and mode on the new database's parasitics, into folder $(2)
define spare_timing
mkdir -p $(2); jobs=""; for scan in $(ECO_SCANS); do \
  corner=$${scan%%:*}; mode=$${scan#*:}; \
  ECO_STEP=check ECO_INPUT=$(1) ECO_SPEF=$(SPARE_PARASITICS)/parasitics/$$corner.spef ECO_CORNER=$$corner \
    ECO_MODE=$$mode ECO_WORK=$(2) ECO_SETUP_MIN=$$(case $$mode in func) echo $(SPARE_SETUP_MIN_func);; \
    *) echo $(SPARE_SETUP_MIN_shift);; esac) \
    timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_spare.tcl > $(2)/$$corner-$$mode.log 2>&1 & \
  jobs="$$jobs $$!"; \
done; \
failed=""; for job in $$jobs; do wait $$job || failed=yes; done; \
grep -h '^eco_spare: ' $(2)/*.log; test -z "$$failed"
endef

# Up to six rounds of planning, placing and routing the tie nets in a scratch design; a round after the first keeps
# the plan and moves only the spares whose tie nets the router left with a violation.
SPARE_ROUNDS := 1 2 3 4 5 6
SPARE_ROUTE_ENV := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2
eco-spare:
	rm -rf $(SPARE_HOME) $(SPARE_RESULTS); mkdir -p $(SPARE_HOME) $(SPARE_RESULTS) $(SPARE_REPORTS)
	blocked=""; previous=""; routed=""; \
	for round in $(SPARE_ROUNDS); do \
	  work=$(SPARE_HOME)/round$$round; mkdir -p $$work; \
	  BLOCKED_FROM="$$blocked" REPAIR_PLAN="$$previous" DESIGN=$(LEAK_RESULTS)/6_final.odb PLAN=$$work/plan.tsv \
	    SUMMARY=$$work/plan.txt timeout 1800 openroad -python -exit scripts/spare_plan.py > $$work/plan.log 2>&1 || \
	    { grep '^spare_plan: ' $$work/plan.log; exit 1; }; \
	  grep '^spare_plan: [0-9r]' $$work/plan.log; \
	  ECO_STEP=place ECO_INPUT=$(LEAK_RESULTS)/6_final.odb ECO_PLAN=$$work/plan.tsv ECO_OUTPUT=$$work/placed.odb \
	    ECO_DEF=$$work/placed.def timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_spare.tcl \
	    > $$work/place.log 2>&1; status=$$?; grep '^eco_spare: ' $$work/place.log; test $$status -eq 0 || exit 1; \
	  ECO_STEP=route ECO_INPUT=$$work/placed.def ECO_OUTPUT=$$work/scratch.odb ECO_REPORT=$$work/route.drc \
	    $(SPARE_ROUTE_ENV) timeout 3600 openroad -exit -no_splash -threads $(SPARE_THREADS) flow/eco_spare.tcl \
	    > $$work/route.log 2>&1; status=$$?; grep '^eco_spare: ' $$work/route.log; \
	  if [ $$status -eq 0 ]; then routed=$$work; break; fi; \
	  grep -q '^eco_spare: FAIL [0-9]* routing violations' $$work/route.log || exit 1; \
	  blocked="$$blocked $$work/plan.tsv:$$work/route.drc"; previous=$$work/plan.tsv; \
	done; \
	test -n "$$routed" || { echo "eco_spare: FAIL tie nets unfinished after $(words $(SPARE_ROUNDS)) rounds"; exit 1; }; \
	cp $$routed/plan.tsv $(SPARE_HOME)/plan.tsv; cp $$routed/plan.txt $(SPARE_REPORTS)/spare_plan.txt; \
	SCRATCH=$$routed/scratch.odb PLACED=$$routed/placed.odb OUTPUT=$(SPARE_HOME)/wired.odb \
	  timeout 1800 openroad -python -exit scripts/spare_wires.py > $(SPARE_HOME)/wires.log 2>&1; \
	  status=$$?; grep '^spare_wires: ' $(SPARE_HOME)/wires.log; test $$status -eq 0
	ECO_STEP=fill ECO_INPUT=$(SPARE_HOME)/wired.odb ECO_OUTPUT=$(SPARE_RESULTS)/6_1_fill.odb ECO_FILL="$(ECO_FILL)" \
	  ECO_REPORT=$(SPARE_REPORTS)/eco_spare.txt timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_spare.tcl \
	  > $(SPARE_HOME)/fill.log 2>&1; status=$$?; grep '^eco_spare: ' $(SPARE_HOME)/fill.log; test $$status -eq 0
	cp $(LEAK_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=spare do-6_report
	$(ORFS) FLOW_VARIANT=spare do-gds
	$(MAKE) spare-check

spare-check:
	PART=guard START=$(LEAK_RESULTS)/6_final.odb RESULT=$(SPARE_RESULTS)/6_final.odb PLAN=$(SPARE_HOME)/plan.tsv \
	  LIST=$(SPARE_HOME)/rsmp_spares.csv timeout 1800 openroad -python -exit scripts/spare_check.py \
	  > $(SPARE_HOME)/check.log 2>&1; status=$$?; grep '^spare_check: ' $(SPARE_HOME)/check.log; test $$status -eq 0
	signoff run signoff/rsmp_spare.toml --only parasitics -j $(NUM_CORES) --out $(SPARE_PARASITICS)
	$(call spare_timing,$(SPARE_RESULTS)/6_final.odb,$(SPARE_HOME)/timing)

# the specification's spread: every logic cell within 20 um of a complete group, spare area at most 2%
spare-spread:
	mkdir -p $(SPARE_HOME)/spread
	PART=spread START=$(LEAK_RESULTS)/6_final.odb RESULT=$(SPARE_RESULTS)/6_final.odb PLAN=$(SPARE_HOME)/plan.tsv \
	  timeout 1800 openroad -python -exit scripts/spare_check.py > $(SPARE_HOME)/spread/check.log 2>&1; \
	  status=$$?; grep '^spare_check: ' $(SPARE_HOME)/spread/check.log | grep -v '^spare_check: not counted'; \
	  test $$status -eq 0

# the spare groups over the cells of release 1.3's database coloured by unit
spare-picture:
	DESIGN=$(SPARE_RESULTS)/6_final.odb BOXES=$(SPARE_HOME)/picture_boxes.txt \
	  openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(SPARE_HOME)/picture.log 2>&1 || \
	  { grep -v '^\[INFO' $(SPARE_HOME)/picture.log; exit 1; }
	$(PYTHON) scripts/spare_picture.py $(SPARE_HOME)/picture_boxes.txt $(SPARE_HOME)/rsmp_spares.csv \
	  $(SPARE_HOME)/spares.png --title '$(TITLE)'

# the checks must stop a result with a floating spare input, a spare flop on a clk_qtr leaf net and a moved cell
SPARE_BAD := $(SPARE_HOME)/bad
eco-spare-bad:
	rm -rf $(SPARE_BAD); mkdir -p $(SPARE_BAD)
	ECO_STEP=force ECO_INPUT=$(SPARE_RESULTS)/6_final.odb ECO_OUTPUT=$(SPARE_BAD)/forced.odb \
	  ECO_FLOAT=spare_g001_nand2/A ECO_CLOCKED=spare_g002_dff/CLK ECO_CLOCK_NET=clknet_leaf_0_clk_qtr \
	  ECO_MOVE=_107741_ \
	  openroad -exit -no_splash -threads 1 flow/eco_spare.tcl > $(SPARE_BAD)/force.log 2>&1 || \
	  { cat $(SPARE_BAD)/force.log; exit 1; }
	START=$(LEAK_RESULTS)/6_final.odb RESULT=$(SPARE_BAD)/forced.odb PLAN=$(SPARE_HOME)/plan.tsv \
	  timeout 1800 openroad -python -exit scripts/spare_check.py > $(SPARE_BAD)/check.log 2>&1; \
	  status=$$?; grep '^spare_check: ' $(SPARE_BAD)/check.log; test $$status -eq 1 && \
	  grep -q '^spare_check: FAIL spare input spare_g001_nand2/A floats' $(SPARE_BAD)/check.log && \
	  grep -q '^spare_check: FAIL existing net clknet_leaf_0_clk_qtr changed its connections' $(SPARE_BAD)/check.log && \
	  grep -q '^spare_check: FAIL existing cell .* changed from' $(SPARE_BAD)/check.log
	ECO_STEP=check ECO_INPUT=$(SPARE_BAD)/forced.odb ECO_SPEF=$(SPARE_PARASITICS)/parasitics/SS.spef ECO_CORNER=SS \
	  ECO_MODE=func ECO_WORK=$(SPARE_BAD) ECO_SETUP_MIN=$(SPARE_SETUP_MIN_func) \
	  timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_spare.tcl > $(SPARE_BAD)/timing.log 2>&1; \
	  status=$$?; grep '^eco_spare: ' $(SPARE_BAD)/timing.log; test $$status -eq 1 && \
	  grep -q '^eco_spare: FAIL spare pin spare_g002_dff/CLK is on a clock network' $(SPARE_BAD)/timing.log

# the metal-only trial on release 1.3's database, not released: spares of one group wired into a fix and routed, the
# trial configuration's [frozen] check with the base layers kept, and the clock report with the extra clk_qtr sink
TRIAL_HOME := $(WORK_HOME)/spare_trial
TRIAL_RESULTS := $(WORK_HOME)/results/asap7/rsmp/spare_trial
TRIAL_THREADS ?= $(SPARE_THREADS)
eco-spare-trial:
	rm -rf $(TRIAL_HOME) $(TRIAL_RESULTS); mkdir -p $(TRIAL_HOME) $(TRIAL_RESULTS)
	ECO_STEP=edit ECO_INPUT=$(SPARE_RESULTS)/6_final.odb ECO_OUTPUT=$(TRIAL_HOME)/edited.odb \
	  ECO_REPORT=$(TRIAL_HOME)/nets.txt timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_trial.tcl \
	  > $(TRIAL_HOME)/edit.log 2>&1; status=$$?; grep '^eco_trial: ' $(TRIAL_HOME)/edit.log; test $$status -eq 0
	ECO_STEP=route ECO_INPUT=$(TRIAL_HOME)/edited.def ECO_OUTPUT=$(TRIAL_HOME)/scratch.odb ECO_REPORT=$(TRIAL_HOME)/route.drc \
	  ECO_NETS="$$(cat $(TRIAL_HOME)/nets.txt)" $(SPARE_ROUTE_ENV) timeout 3600 openroad -exit -no_splash \
	  -threads $(TRIAL_THREADS) flow/eco_spare.tcl > $(TRIAL_HOME)/route.log 2>&1; \
	  status=$$?; grep '^eco_spare: ' $(TRIAL_HOME)/route.log; test $$status -eq 0
	SCRATCH=$(TRIAL_HOME)/scratch.odb PLACED=$(TRIAL_HOME)/edited.odb OUTPUT=$(TRIAL_RESULTS)/6_final.odb \
	  NETS="$$(cat $(TRIAL_HOME)/nets.txt)" timeout 1800 openroad -python -exit scripts/spare_wires.py \
	  > $(TRIAL_HOME)/wires.log 2>&1; status=$$?; grep '^spare_wires: ' $(TRIAL_HOME)/wires.log; test $$status -eq 0
	ECO_STEP=report ECO_INPUT=$(TRIAL_RESULTS)/6_final.odb ECO_OUTPUT="$$(cat $(TRIAL_HOME)/nets.txt)" \
	  ECO_REPORT=$(TRIAL_HOME)/eco_trial.txt timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_trial.tcl \
	  > $(TRIAL_HOME)/report.log 2>&1; status=$$?; grep '^eco_trial: ' $(TRIAL_HOME)/report.log; test $$status -eq 0
	signoff run signoff/rsmp_trial.toml --only frozen -j 4 --out $(TRIAL_HOME)/frozen > $(TRIAL_HOME)/frozen.log 2>&1; \
	  status=$$?; cat $(TRIAL_HOME)/frozen.log; test $$status -eq 0 && grep -q '^PASS  frozen' $(TRIAL_HOME)/frozen.log
	$(PYTHON) scripts/clock_report.py $(TRIAL_RESULTS)/6_final.odb --out $(TRIAL_HOME)/clock

# the die with cells coloured by threshold voltage, release 1.2's database unless DESIGN_ODB names another
# (make vt-picture DESIGN_ODB=$(CARRY_RESULTS)/6_final.odb OUT=$(LEAK_HOME)/vt_before.png gives release 1.1's)
DESIGN_ODB ?= $(LEAK_RESULTS)/6_final.odb
OUT ?= $(LEAK_HOME)/vt.png
vt-picture:
	mkdir -p $(dir $(OUT))
	COLOUR=vt DESIGN=$(DESIGN_ODB) BOXES=$(basename $(OUT))_boxes.txt \
	  openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(basename $(OUT)).log 2>&1 || \
	  { grep -v '^\[INFO' $(basename $(OUT)).log; exit 1; }
	$(PYTHON) scripts/layout_picture.py --colour vt --title '$(TITLE)' $(basename $(OUT))_boxes.txt $(OUT)

# the picture must stop on a die without logic cells and on a cell of no known threshold voltage
vt-picture-bad:
	mkdir -p $(WORK_HOME)/vt_picture_bad
	for case in no_logic unknown_vt; do \
	  COLOUR=vt DESIGN=tests/cases/vt_picture_bad/$$case.def BOXES=$(WORK_HOME)/vt_picture_bad/$$case.txt \
	    openroad -exit -no_splash -threads 1 scripts/layout_picture.tcl > $(WORK_HOME)/vt_picture_bad/$$case.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/layout_picture.py --colour vt $(WORK_HOME)/vt_picture_bad/$$case.txt \
	    $(WORK_HOME)/vt_picture_bad/$$case.png 2> $(WORK_HOME)/vt_picture_bad/$$case.err; \
	  status=$$?; cat $(WORK_HOME)/vt_picture_bad/$$case.err; test $$status -eq 1 || exit 1; \
	done
	grep -q '^layout_picture: no logic cell' $(WORK_HOME)/vt_picture_bad/no_logic.err
	grep -q '^layout_picture: u_regs.inverter_1 (INVx1_ASAP7_75t_SRAM) has no SLVT, LVT or RVT suffix' \
	  $(WORK_HOME)/vt_picture_bad/unknown_vt.err

# own measurements on the routed design, each also run on a bad input that it must reject
OWN_HOME := $(CURDIR)/build/own
FINAL_RESULTS ?= $(RESULTS)
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
# the 'scan:' lines of the chains: the stitching's, or the ECO's report for its variant
STITCH_LOG ?= $(WORK_HOME)/logs/asap7/rsmp/base/3_3_place_gp.log

# clock-gated flops, SLVT share, utilization and outline
design-shares:
	mkdir -p $(OWN_HOME)
	DESIGN=$(FINAL_ODB) timeout 300 openroad -exit -no_splash scripts/design_shares.tcl > $(OWN_HOME)/design_shares.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/design_shares.log; \
	  test $$status -eq 0 && tail -1 $(OWN_HOME)/design_shares.log | grep -q '^design_shares: PASS'

design-shares-bad:
	mkdir -p $(OWN_HOME)
	DESIGN=tests/cases/shares_bad/design.def timeout 300 openroad -exit -no_splash scripts/design_shares.tcl \
	  > $(OWN_HOME)/shares_bad.log 2>&1; status=$$?; cat $(OWN_HOME)/shares_bad.log; \
	  test $$status -eq 1 && tail -1 $(OWN_HOME)/shares_bad.log | grep -q '^design_shares: FAIL gated, slvt, outline:'

# clock skew and insertion delay at every corner and mode
CLOCK_STAGE ?= 6_final
clock-report:
	$(PYTHON) scripts/clock_report.py $(FINAL_RESULTS)/$(CLOCK_STAGE).odb --out $(OWN_HOME)/clock

clock-report-bad:
	mkdir -p $(OWN_HOME)
	$(PYTHON) scripts/clock_report.py tests/cases/clock_bad/rsmp.v --out $(OWN_HOME)/clock_bad > $(OWN_HOME)/clock_bad.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/clock_bad.log; test $$status -ne 0 && tail -1 $(OWN_HOME)/clock_bad.log | grep -q '^clock_report: FAIL' && \
	  test $$(grep -c '^miss .*skew .* over 80' $(OWN_HOME)/clock_bad.log) -eq 6
	$(PYTHON) scripts/clock_report.py tests/cases/clock_bad/rsmp.v --spef tests/cases/clock_bad/one_net.spef --corners SS \
	  --modes func --out $(OWN_HOME)/clock_bad_spef > $(OWN_HOME)/clock_bad_spef.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/clock_bad_spef.log; test $$status -ne 0 && \
	  grep -q '^miss SS func: [1-9][0-9]* drivers without parasitics from the SPEF' $(OWN_HOME)/clock_bad_spef.log

# scan shift through all eight chains
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --stitch-log $(STITCH_LOG)

scan-shift-bad:
	mkdir -p $(OWN_HOME)
	$(PYTHON) scripts/scan_shift.py $(FINAL_NETLIST) --stitch-log $(STITCH_LOG) --patch tests/cases/scan_bad/break_link.sed \
	  --build $(OWN_HOME)/scan_bad \
	  > $(OWN_HOME)/scan_bad.log 2>&1; status=$$?; cat $(OWN_HOME)/scan_bad.log; \
	  test $$status -eq 1 && grep -q '^scan_shift: FAIL .*chain 7 broken' $(OWN_HOME)/scan_bad.log

# idle and full-load standard-cell power, activity from gate-level simulation of the final netlist, and release 1.2's
# target for the leakage at SS in the idle window (35% below release 1.1's 2.686 mW, run power-2)
POWER_LEAKAGE_LIMIT ?= 1.75
power:
	$(PYTHON) scripts/power.py --netlist $(FINAL_NETLIST) --database $(FINAL_ODB) --build $(OWN_HOME)/power \
	  --saif-out $(OWN_HOME)/power/saif --leakage-limit $(POWER_LEAKAGE_LIMIT)

power-bad:
	mkdir -p $(OWN_HOME)
	$(PYTHON) scripts/power.py --database $(FINAL_ODB) --full-activity tests/cases/power_bad/full.saif \
	  --idle-activity tests/cases/power_bad/idle.saif --build $(OWN_HOME)/power_bad > $(OWN_HOME)/power_bad.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/power_bad.log; \
	  test $$status -ne 0 && tail -1 $(OWN_HOME)/power_bad.log | grep -q '^power: FAIL .*failed check' && \
	  grep -q 'FAIL idle: clk_gated toggled' $(OWN_HOME)/power_bad.log && grep -q 'FAIL full: 0 nets in scope' $(OWN_HOME)/power_bad.log

# the leakage target must reject the base database before the swap, read with the activity that make power wrote
power-leakage-bad:
	mkdir -p $(OWN_HOME)
	test -s $(OWN_HOME)/power/saif/rsmp_full.saif && test -s $(OWN_HOME)/power/saif/rsmp_idle.saif
	$(PYTHON) scripts/power.py --database $(RESULTS)/6_final.odb --full-activity $(OWN_HOME)/power/saif/rsmp_full.saif \
	  --idle-activity $(OWN_HOME)/power/saif/rsmp_idle.saif --build $(OWN_HOME)/power_leakage_bad \
	  --leakage-limit $(POWER_LEAKAGE_LIMIT) > $(OWN_HOME)/power_leakage_bad.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/power_leakage_bad.log; \
	  test $$status -ne 0 && tail -1 $(OWN_HOME)/power_leakage_bad.log | grep -q '^power: FAIL .*1 failed check(s): SS leakage idle'

# four-state simulation from power-up: no control output unknown after reset
reset-sim:
	$(PYTHON) scripts/reset_sim.py $(FINAL_NETLIST) --out $(OWN_HOME)/reset_sim

reset-sim-bad:
	mkdir -p $(OWN_HOME)
	$(PYTHON) scripts/reset_sim.py $(FINAL_NETLIST) --patch tests/cases/reset_bad/patch.txt \
	  --out $(OWN_HOME)/reset_sim_bad --run both > $(OWN_HOME)/reset_sim_bad.log 2>&1; \
	  status=$$?; cat $(OWN_HOME)/reset_sim_bad.log; \
	  test $$status -ne 0 && grep -q '^reset_sim: FAIL [1-9][0-9]* control outputs' $(OWN_HOME)/reset_sim_bad.log

# the mutant check's survivors, proved indistinguishable from the design under the interface's legal inputs
mutant-proofs:
	$(PYTHON) formal/mutant_proofs.py --build $(WORK_HOME)/formal

# each bad input must end with a counterexample
mutant-proofs-bad:
	$(PYTHON) formal/mutant_proofs.py --bad --build $(WORK_HOME)/formal-bad

# ratio codes are never 3 where they are used, from the power-up reset on, with the block schedule that the
# engines' proof assumes proved on the framer side (runs ratio-1 and ratio-2)
ratio-proof:
	$(PYTHON) formal/ratio_code.py --proof --build $(WORK_HOME)/ratio-code

# each bad input must end with a counterexample
ratio-proof-bad:
	$(PYTHON) formal/ratio_code.py --bad --build $(WORK_HOME)/ratio-code-bad

# model and testbench
model:
	$(PYTHON) model/gen_vectors.py
	$(PYTHON) model/test_model.py
	$(PYTHON) model/accuracy.py

# the vectors in tests/cases must be what the model gives now
model-check:
	rm -rf $(WORK_HOME)/cases
	$(PYTHON) model/gen_vectors.py --out $(WORK_HOME)/cases
	for case in $(WORK_HOME)/cases/*/; do diff -r $$case tests/cases/$$(basename $$case) || exit 1; done
	diff $(WORK_HOME)/cases/README tests/cases/README
	$(PYTHON) model/test_model.py

BENCH_DIR := $(WORK_HOME)/bench
BENCH_FILES := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# the RTL's wrappers instantiate kit cells: the sequential ones from the scan simulation's models, the mux from the
# platform's model, each renamed to the LVT cells that the wrappers use
BENCH_CELLS := $(WORK_HOME)/bench_cells.v
$(BENCH_CELLS): scripts/scan_shift/cells.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/' scripts/scan_shift/cells.v > $@
	awk '/^module AO22x2_ASAP7_75t_R/,/^endmodule/' $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
	  | sed 's/_ASAP7_75t_R/_ASAP7_75t_L/' >> $@

bench: $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Itb -Mdir $(BENCH_DIR)/obj --top-module rsmp_tb \
	  sim/fakeram_32x46.v sim/fakeram7_64x28.v $(BENCH_CELLS) $(BENCH_FILES) -o rsmp_tb
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/obj/rsmp_tb $$(echo $$run | tr ',' ' ') +period_ns=1.0 > $(BENCH_DIR)/$$run.log 2>&1; \
	  grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log || { echo "bench $$run failed"; exit 1; }; \
	  echo "bench $$run passed"; \
	done

# the same bench at BLOCK_POINTS 36, from a copy of the package
BENCH36_DIR := $(WORK_HOME)/bench36
bench-36: $(BENCH_CELLS)
	mkdir -p $(BENCH36_DIR)
	sed -E 's/(BLOCK_POINTS = )[0-9]+/\136/' rtl/rsmp_pkg.sv > $(BENCH36_DIR)/rsmp_pkg.sv
	verilator --binary --timing -Wno-fatal -Itb -Mdir $(BENCH36_DIR)/obj --top-module rsmp_tb \
	  sim/fakeram_32x46.v sim/fakeram7_64x28.v $(BENCH_CELLS) $(BENCH36_DIR)/rsmp_pkg.sv \
	  $(filter-out rtl/rsmp_pkg.sv,$(BENCH_FILES)) -o rsmp_tb
	failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH36_DIR)/obj/rsmp_tb $$(echo $$run | tr ',' ' ') +period_ns=1.0 > $(BENCH36_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH36_DIR)/$$run.log; then echo "bench-36 $$run passed"; \
	  else echo "bench-36 $$run failed"; failed=1; fi; \
	done; exit $$failed

# function checks of the sign-off command: lock, design.json, bench, coverage and mutants
signoff-function:
	signoff run signoff/rsmp.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(WORK_HOME)/signoff-function

# continuous integration: model, function checks, flow through placement, early sign-off, floorplan check
# the function checks and the flow to placement share nothing, so they run side by side; synthesis is mostly one
# thread while the function checks run, and placement gets the cores after them
ci:
	$(MAKE) model-check
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-layout
	@echo "ci: 7 passed, 0 failed"

ci-function:
	$(MAKE) signoff-function NUM_CORES=8

# -j1 keeps the flow's stages in order under the parallel make above.
# CI judges the floorplan, pins, macros, scan chains, legality and constraint
# coverage, none of which depends on timing repair, so its placement leaves out
# the floorplan's setup repair (ABC buffers removed instead), timing- and
# routability-driven global placement and setup repair after placement.
# Synthesis is the sign-off flow's, since CI judges its area.
CI_PLACE := RSMP_PLACE_REPAIR=0 REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci-layout:
	$(MAKE) -j1 synth NUM_CORES=12
	$(MAKE) -j1 place NUM_CORES=12 $(CI_PLACE)
	$(MAKE) -j1 early NUM_CORES=12
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

clean:
	rm -rf $(WORK_HOME) $(BENCH_DIR)
