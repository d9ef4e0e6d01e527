# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = $(CURDIR)/build/flow
FLOW_VARIANT ?= base
OEI_TRIAL_TREE ?= 0
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/oei/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/oei/$(FLOW_VARIANT)
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Results repeat only at a fixed thread count, so each stage has its own. Routing gets more.
# Detailed routing runs the router's stock number of passes, which ends early once no violation
# is left. DRT_END_ITER bounds the passes of a trial run.
FLOW_THREADS = 8
ROUTE_THREADS = 12
ECO_THREADS = 12
ECO_ROUTE_THREADS = 6
DRT_END_ITER ?=

# ROUTER MEMORY
# The detailed router keeps every work box of a batch (a quarter of the die in a pass) until the
# batch ends, about 30 GB at any thread count. glibc's allocator then keeps the freed memory in
# one arena per thread: at 20% of the base route's first pass the 11 thread arenas held 2.5 GB
# each with 0.25 GB in use, and release 1.0's base route peaked at 48.7 GB on 12 threads.
# jemalloc gives the pages back once a batch ends, so the route sessions preload it. The base
# route's first pass then peaked at 32.2 GB on 12 threads and 31.5 GB on 8, at the same speed.
# An ECO route's batches also hold the wires of the routed block. On release 1.0's second round
# its route session peaked at 40.9 GB in pass 0 and 41.1 GB in pass 1 on 12 threads, and at
# 39.7 GB in pass 0 on 6, so the ECO routes run on 6 threads to leave 8 GiB of a 48 GB machine,
# at twice the time (47:55 against 23:34 for pass 0).
ROUTE_MALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = env LD_PRELOAD=$(ROUTE_MALLOC)

# The platform overwrites DONT_USE_CELLS, so the list is given here. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	OEI_TRIAL_TREE=$(OEI_TRIAL_TREE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-clock-report flow-route flow-final flow-gpl flow-check

flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

flow-gpl:
	$(FLOW_MAKE) $(FLOW_PLACED_ODB)

flow-place:
	$(FLOW_MAKE) place

flow-cts: flow-place
	$(FLOW_MAKE) cts

# The trial tree is read at each corner in a session of its own.
flow-clock-report:
	rm -f $(FLOW_LOGS)/clock_report.log
	status=0; for corner in SS TT FF; do \
		CLOCK_CORNER=$$corner CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -exit -no_splash -threads 2 scripts/clock_report.tcl >> $(FLOW_LOGS)/clock_report.log 2>&1 || status=1; \
	done; grep -E "^(clk at|  |CLOCK)" $(FLOW_LOGS)/clock_report.log; exit $$status

# Only the detailed route preloads jemalloc. With it preloaded, the global-route stage died of
# a segmentation fault (signal 11) in the slew repair of flow/grt_setup.tcl on the designed
# tree's clock database, which that stage had passed twice under glibc.
flow-route: flow-cts
	test -f $(ROUTE_MALLOC) || { echo "route: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb
	$(ROUTE_ENV) $(FLOW_MAKE) NUM_CORES=$(ROUTE_THREADS) $(if $(DRT_END_ITER),DETAILED_ROUTE_END_ITERATION=$(DRT_END_ITER)) \
		$(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_MAKE) route

flow-final: flow-route
	$(FLOW_MAKE) finish

# ECO
# flow/eco.tcl repairs the routed block of ECO_FROM in a variant of its own and saves it globally
# routed. flow/eco_route.tcl then routes it in a new session, which holds neither parasitics
# nor a timing graph, and the flow's finish stage takes the result through the final report and
# the GDS. Sign-off reads it with -D variant=eco.
ECO_FROM = base
ECO_VARIANT = eco
# Should a route session stop on a pin without access (DRT-1231), it names the pin's cell in
# 5_eco_blocked.txt and a new session routes again, at most this many sessions in all. Any other
# failure of a session stops the stage with the session's exit status and its last lines.
ECO_ROUTE_ATTEMPTS = 1 2 3
# A routed block that meets setup and hold at these slacks (ps, as the repair session reads them
# with the block's own parasitics) and every slew and capacitance limit gets no round
# (flow/eco.tcl gives the reasons). The round then writes 5_eco_none.txt and no block.
ECO_SKIP_SETUP = 0
ECO_SKIP_HOLD = 5
ECO_SOURCE = $(FLOW_WORK)/results/asap7/oei/$(ECO_FROM)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/oei/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/oei/$(ECO_VARIANT)
# Shift mode's hold is read at every corner, three sessions side by side, against the round's
# hold margin (config.mk's HOLD_SLACK_MARGIN unless the round is given one).
ECO_SHIFT_CORNERS = SS TT FF
ECO_SHIFT_MARGIN = $(or $(HOLD_SLACK_MARGIN),$(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/config.mk))
# flow/run_session.sh LOG STEP -- COMMAND runs one session and, should it fail, prints its exit
# status (128 plus the signal when the kernel ended it) and the last lines of its log.
RUN_SESSION = $(CURDIR)/flow/run_session.sh

.PHONY: flow-eco
flow-eco:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/oei/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_SOURCE)/5_route.odb $(ECO_RESULTS)/5_0_eco_in.odb
	cp $(ECO_SOURCE)/5_route.sdc $(ECO_RESULTS)/5_0_eco_in.sdc
	cp $(ECO_SOURCE)/6_final.spef $(ECO_RESULTS)/5_0_eco_in.spef
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_synth.sdc $(ECO_SOURCE)/scan_chains.txt $(ECO_SOURCE)/clock_period.txt $(ECO_RESULTS)/
	pids=""; for corner in $(ECO_SHIFT_CORNERS); do \
		log=$(ECO_LOGS)/5_3_eco_shift_$$corner.log; \
		( env RESULTS_DIR=$(ECO_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OEI_ROOT=$(CURDIR) SHIFT_CORNER=$$corner \
			SHIFT_HOLD_MARGIN=$(ECO_SHIFT_MARGIN) openroad -exit -no_splash -threads 2 $(CURDIR)/flow/eco_shift.tcl > $$log 2>&1 \
			|| { echo "eco: shift-mode hold session at $$corner (flow/eco_shift.tcl) failed; last lines of $$log:"; tail -n 12 $$log; exit 1; } ) & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h "^eco_shift:" $(foreach corner,$(ECO_SHIFT_CORNERS),$(ECO_LOGS)/5_3_eco_shift_$(corner).log)
	$(RUN_SESSION) $(ECO_LOGS)/5_4_eco.log "eco: repair session (flow/eco.tcl)" -- \
		$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SKIP_SETUP=$(ECO_SKIP_SETUP) ECO_SKIP_HOLD=$(ECO_SKIP_HOLD) run
	if [ -f $(ECO_RESULTS)/5_eco_none.txt ]; then \
		echo "eco: $(ECO_FROM) needs no round ($$(cat $(ECO_RESULTS)/5_eco_none.txt))"; \
	else \
		test -s $(ECO_RESULTS)/5_3_eco_grt.odb || { echo "eco: the repair session wrote no globally routed block"; exit 1; }; \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco-route; \
	fi

# Detailed route from the ECO's global route, each session new. A session that failed without
# naming a new cell in 5_eco_blocked.txt stops the stage.
.PHONY: flow-eco-route
flow-eco-route:
	test -s $(ECO_RESULTS)/5_3_eco_grt.odb || { echo "eco: no globally routed block $(ECO_RESULTS)/5_3_eco_grt.odb"; exit 1; }
	test -f $(ROUTE_MALLOC) || { echo "eco: $(ROUTE_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	mkdir -p $(ECO_LOGS)
	CHECK_ODB=$(ECO_RESULTS)/5_3_eco_grt.odb openroad -exit -no_splash -threads 2 scripts/check_split_pins.tcl \
		> $(ECO_LOGS)/check_split_pins.log 2>&1 || { tail -n 12 $(ECO_LOGS)/check_split_pins.log; exit 1; }
	rm -f $(ECO_RESULTS)/5_route.odb
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
		blocked=$$(grep -c . $(ECO_RESULTS)/5_eco_blocked.txt 2>/dev/null); blocked=$${blocked:-0}; \
		if $(RUN_SESSION) $(ECO_LOGS)/5_5_eco_route_$$attempt.log "eco: route session $$attempt (flow/eco_route.tcl)" -- \
			$(ROUTE_ENV) $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_ROUTE_THREADS) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
			RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt run; then break; fi; \
		now=$$(grep -c . $(ECO_RESULTS)/5_eco_blocked.txt 2>/dev/null); now=$${now:-0}; \
		[ $$now -gt $$blocked ] || { echo "eco: route session $$attempt failed and named no new pin without access"; exit 1; }; \
		echo "eco: route session $$attempt stopped on a pin of $$(tail -n 1 $(ECO_RESULTS)/5_eco_blocked.txt) without access (DRT-1231)"; \
	done
	test -s $(ECO_RESULTS)/5_route.odb || { echo "eco: no routed block after $(words $(ECO_ROUTE_ATTEMPTS)) route sessions"; exit 1; }
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds

# CI CHECKS
# The floorplan check and one constraint check for each SDC. Functional mode also judges the
# endpoints. In shift mode OpenSTA passes no edge through a clock gate whose test enable is
# held, so there the early sign-off run judges them, and the flow SDC leaves scan_en free.
FLOW_CHECK_SDC = oei_func:1 oei_shift:0 oei_flow:0

$(FLOW_PLACED_ODB):
	$(FLOW_MAKE) $(FLOW_PLACED_ODB)

flow-check: flow-gpl
	status=0; \
	CHECK_ODB=$(FLOW_PLACED_ODB) openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl \
		> $(FLOW_LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E "^(FAIL|FLOORPLAN|scan:|SLVT|core )" $(FLOW_LOGS)/check_floorplan.log; \
	for entry in $(FLOW_CHECK_SDC); do \
		CHECK_ODB=$(FLOW_PLACED_ODB) CHECK_SDC=constraints/$${entry%:*}.sdc CHECK_ENDPOINTS=$${entry#*:} \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_splash -threads 2 scripts/check_constraints.tcl \
			> $(FLOW_LOGS)/check_$${entry%:*}.log 2>&1 || status=1; \
		grep -E "^(FAIL|CONSTRAINT|endpoints:)" $(FLOW_LOGS)/check_$${entry%:*}.log; \
	done; \
	exit $$status
