# HAND-OFF VIEWS
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
HANDOFF_LOGS ?= $(FLOW_LOGS)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/oei_$(corner).spef)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,oei.lef oei.v oei_lvs.v oei_synth.v oei.gds oei_func.sdc oei_shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),oei_$(corner).lib)) $(HANDOFF_SPEFS)
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_splash -threads 1

.PHONY: handoff handoff-views handoff-commit handoff-readback

# The views come from the final block, the second ECO round's variant that sign-off judges.
# Without its database the flow and both ECO rounds run first (signoff-flow).
handoff:
	[ -s $(FLOW_WORK)/results/asap7/oei/$(SIGNOFF_VARIANT)/6_final.odb ] \
		|| $(MAKE) -f $(firstword $(MAKEFILE_LIST)) signoff-flow
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=$(SIGNOFF_VARIANT) handoff-views

# Every view is written again from the database, three sessions at a time.
handoff-views:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 3 $(HANDOFF_DIR)/manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/oei.lef $(HANDOFF_DIR)/oei.v $(HANDOFF_DIR)/oei_lvs.v &: $(HANDOFF_ODB) scripts/handoff_views.tcl
	$(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/views.log; exit 1; }

$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) scripts/handoff_spef.tcl
	$(HANDOFF_OPENROAD) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/spef.log; exit 1; }

$(HANDOFF_DIR)/oei_%.lib: $(HANDOFF_DIR)/oei_%.spef constraints/oei_func.sdc scripts/handoff_timing.tcl
	HANDOFF_CORNER=$* HANDOFF_SPEF=$< $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
		|| { tail -5 $(HANDOFF_LOGS)/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/oei.gds: $(HANDOFF_GDS)
	cp $< $@
	echo "VIEW $(@F) cp $<" > $(HANDOFF_LOGS)/gds.log

$(HANDOFF_DIR)/oei_synth.v: $(HANDOFF_SYNTH)
	cp $< $@
	echo "VIEW $(@F) cp $<" > $(HANDOFF_LOGS)/synth.log

$(HANDOFF_DIR)/oei_%.sdc: constraints/oei_%.sdc
	cp $< $@
	echo "VIEW $(@F) cp $<" > $(HANDOFF_LOGS)/sdc_$*.log

$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "oei hand-off views from $(HANDOFF_ODB)"; \
	  printf "%-16s %12s  %s\n" view bytes command; \
	  grep -h "^VIEW " $(HANDOFF_LOGS)/*.log | sort -k2 | while read -r tag name command; do \
		[ -s $(HANDOFF_DIR)/$$name ] || exit 1; \
		printf "%-16s %12d  %s\n" $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) "$$command"; \
	  done; } > $@.part
	[ $$(grep -c . $@.part) -eq $$(( $(words $(HANDOFF_VIEWS)) + 2 )) ] || { echo "manifest misses a view"; exit 1; }
	mv $@.part $@

# The abstract and the timing models are committed in handoff/, and sign-off compares them with
# the views built here. GDS, netlists and SPEF stay in the build folder.
handoff-commit:
	test -s $(HANDOFF_DIR)/manifest.txt
	mkdir -p handoff
	cp $(HANDOFF_DIR)/oei.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/oei_$(corner).lib) handoff/

# The views read back beside the platform: abstract and models in OpenROAD, one corner a
# session, and the GDS in KLayout. The port slack of the models is set beside that of the flat
# layout.
HANDOFF_READBACK ?= $(FLOW_WORK)/handoff_readback

handoff-readback:
	$(PYTHON) scripts/handoff_readback.py --views $(HANDOFF_DIR) --odb $(HANDOFF_ODB) --spef '$(HANDOFF_DIR)/oei_{corner}.spef' \
		--out $(HANDOFF_READBACK)

# The final netlist and the SDC copies read back in OpenSTA, one mode and corner a session, with
# the SPEF of that corner, and their worst slacks set beside the sign-off run's.
NETLIST_READBACK ?= $(FLOW_WORK)/netlist_readback
SIGNOFF_REPORT = build/signoff/oei/report.json

.PHONY: netlist-readback
netlist-readback:
	$(PYTHON) scripts/netlist_readback.py --views $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) --out $(NETLIST_READBACK)

# SIGN-OFF RUN
# Every step runs even when an earlier one failed, so that one run shows every open item. The
# flow starts from an empty variant, and each ECO round that is needed repairs the routed block
# in a variant of its own. signoff-flow writes the name of the last routed variant to
# SIGNOFF_VARIANT_FILE, and sign-off and the own checks judge that variant. The verdict SIGNOFF
# OPEN exits 0 and counts as passed here.
SIGNOFF_VARIANT_FILE = $(FLOW_WORK)/signoff_variant
SIGNOFF_VARIANT = $(or $(shell cat $(SIGNOFF_VARIANT_FILE) 2>/dev/null),none)
SIGNOFF_STEP_LOGS ?= build/signoff/steps
CLOCK_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),check-clock-$(corner))
# The hand-off views are built ahead of the sign-off run, which compares them with handoff/.
# The sign-off run and the own checks read only the final block and its views, so they run side
# by side, SIGNOFF_JOBS at a time.
SIGNOFF_SERIAL = signoff-flow handoff-views
SIGNOFF_PARALLEL = signoff-run $(CLOCK_CHECKS) check-slvt check-reset-x check-scan-shift \
	check-floorplan check-pace check-bump-sources handoff-readback
# The IR maps take each instance's power from the sign-off run's power table, and the netlist
# read-back compares with its report, so they come after it. Run beside it, in make signoff of
# ae3bd94, the IR map at 1.25 times found no table yet and stopped (PSM-0029).
SIGNOFF_LAST = ir-map ir-map-peak netlist-readback
SIGNOFF_STEPS = $(SIGNOFF_SERIAL) $(SIGNOFF_PARALLEL) $(SIGNOFF_LAST)
SIGNOFF_JOBS = 3
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: signoff signoff-flow signoff-run $(CLOCK_CHECKS) check-slvt check-reset-x check-scan-shift check-floorplan \
	check-pace check-bump-sources ir-map ir-map-peak

signoff:
	for step in $(SIGNOFF_SERIAL); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-step-$$step; done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-step-,$(SIGNOFF_PARALLEL))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(addprefix signoff-step-,$(SIGNOFF_LAST))
	@echo "sign-off variant: $$(cat $(SIGNOFF_VARIANT_FILE) 2>/dev/null)"; \
	failed=0; \
	printf "\n%-18s %-6s %s\n" step result "last line of $(SIGNOFF_STEP_LOGS)/STEP.log"; \
	for step in $(SIGNOFF_STEPS); do \
		result=FAIL; \
		[ "$$(cat $(SIGNOFF_STEP_LOGS)/$$step.status 2>/dev/null)" = 0 ] && result=PASS; \
		[ $$result = PASS ] || failed=1; \
		last=$$(grep -v -E "^make(\[[0-9]+\])?:" $(SIGNOFF_STEP_LOGS)/$$step.log 2>/dev/null | grep . | tail -1 | cut -c1-100); \
		printf "%-18s %-6s %s\n" $$step $$result "$$last"; \
	done; \
	exit $$failed

# A step's status is that of its own make, and the step target itself never fails.
# The console shows the serial steps; the side-by-side ones write only their logs.
signoff-step-%:
	mkdir -p $(SIGNOFF_STEP_LOGS); \
	rm -f $(SIGNOFF_STEP_LOGS)/$*.status; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(if $(filter signoff-flow,$*),,FLOW_VARIANT=$(SIGNOFF_VARIANT)) $* 2>&1 \
		$(if $(filter $(SIGNOFF_SERIAL),$*),| tee $(SIGNOFF_STEP_LOGS)/$*.log,> $(SIGNOFF_STEP_LOGS)/$*.log); \
	echo $${PIPESTATUS[0]} > $(SIGNOFF_STEP_LOGS)/$*.status; \
	echo "step $* ended with status $$(cat $(SIGNOFF_STEP_LOGS)/$*.status) at $$(date +%T)"

# The flow routes once, with timing repaired after global routing. The ECO stage then reads the
# routed block with its own extracted parasitics, and repairs it into variant eco only where it
# misses (flow/eco.tcl). Each round that runs is followed by another from its block (eco2, eco3
# and so on, up to ECO_ROUNDS) until a round finds nothing to repair, since a round's reroute can
# leave misses of its own, such as a long net put on lower layers than before. Rounds after the
# first hold a margin of 12 ps: on the sixth pass one round met hold by +5.0 ps as it read the
# block before its reroute, and sign-off then read -0.7 ps at FF on one input port path, wk_valid
# into u_work_in/beat_data[145] (runs/signoff_sixth.rst).
ECO_ROUNDS = 3
ECO2_HOLD_MARGIN = 12
signoff-flow:
	rm -f $(SIGNOFF_VARIANT_FILE)
	$(FLOW_MAKE) clean_all
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT)$$( [ $$round -gt 1 ] && echo $$round ) clean_all || exit 1; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-final
	variant=$(FLOW_VARIANT); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		target=$(ECO_VARIANT)$$( [ $$round -gt 1 ] && echo $$round ); \
		margin=$$( [ $$round -gt 1 ] && echo HOLD_SLACK_MARGIN=$(ECO2_HOLD_MARGIN) ); \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-eco ECO_FROM=$$variant ECO_VARIANT=$$target $$margin || exit 1; \
		[ -f $(FLOW_WORK)/results/asap7/oei/$$target/5_eco_none.txt ] && break; \
		variant=$$target; \
		[ $$round -lt $(ECO_ROUNDS) ] || echo "signoff-flow: $(ECO_ROUNDS) rounds ran, and the last block has not been read again"; \
	done; \
	echo $$variant > $(SIGNOFF_VARIANT_FILE); \
	echo "signoff-flow: sign-off judges variant $$variant"

signoff-run:
	$(SIGNOFF) --record -D variant=$(FLOW_VARIANT)

# OWN CHECKS ON THE FINAL LAYOUT
$(CLOCK_CHECKS): check-clock-%:
	CLOCK_CORNER=$* CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -exit -no_splash -threads 2 scripts/clock_report.tcl

check-slvt:
	$(PYTHON) scripts/slvt_share.py $(FLOW_RESULTS)/6_final.v

check-reset-x:
	$(PYTHON) scripts/reset_x_check.py $(FLOW_RESULTS)/6_final.v

check-scan-shift:
	$(PYTHON) scripts/scan_shift_check.py $(FLOW_VARIANT)

# The placed design of the base variant is held to every rule, the utilization ceiling among
# them; the final block to every rule but that ceiling, whose figure it prints.
check-floorplan:
	CHECK_ODB=$(FLOW_WORK)/results/asap7/oei/base/3_3_place_gp.odb CHECK_STAGE=placed \
		openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl || status=1; \
	CHECK_ODB=$(FINAL_ODB) CHECK_STAGE=final openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl || status=1; \
	exit $${status:-0}

check-pace:
	scripts/pace_check.sh

# The IR run feeds the grid at the points in signoff/oei.toml, which must be those of this grid.
check-bump-sources:
	$(PYTHON) scripts/bump_sources_check.py --odb $(FINAL_ODB)

# The power of each instance comes from the sign-off run's workload table when it exists.
ir-map:
	$(PYTHON) scripts/ir_map.py --odb $(FINAL_ODB) --out $(FLOW_WORK)/irmap

# IR AT 1.25 TIMES PEAK
# The specification's limit of 3% holds at 1.25 times the peak workload's power.
.PHONY: ir-map-peak
ir-map-peak:
	$(PYTHON) scripts/ir_map.py --odb $(FINAL_ODB) --scale 1.25 --limit-pct 3.0 --out $(FLOW_WORK)/irmap_peak
