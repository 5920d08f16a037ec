FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
# The flow's results repeat exactly only at one thread count, the one that the routed levels were built with.
FLOW_THREADS := 8
PYTHON ?= python3
SIGNOFF ?= signoff

BUILD := build
LEVELS := gsb_slice gsb_top
RTL := rtl/gsb_pkg.sv $(filter-out rtl/gsb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_MODELS := $(sort $(wildcard rtl/model/*.v))
CORNERS := slow typical fast

comma := ,
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)
SLICE_VIEWS := $(addprefix $(call results,gsb_slice)/gsb_slice,.lef $(foreach corner,$(CORNERS),_$(corner).lib))

.PHONY: all rtl-lint bench model cases synth floorplan global_place place cts route final views signoff ci clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: views

# rtl and verification
# lint reads a behavioural model of the kit's clock gate, the only kit cell in the RTL
$(BUILD)/lint/ICGx1_ASAP7_75t_L.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic open_latch;' \
	  '  always_latch if (!CLK) open_latch = ENA | SE;' \
	  '  assign GCLK = CLK & open_latch;' \
	  'endmodule' > $@

rtl-lint: $(BUILD)/lint/ICGx1_ASAP7_75t_L.sv
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module gsb_slice $(RTL) $(RTL_MODELS) $<
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module gsb_top $(RTL) $(RTL_MODELS) $<

bench:
	tb/run.sh

model:
	model/run_model.sh

cases:
	$(PYTHON) tests/cases/gen_cases.py

# implementation
# Each stage keeps the sums of what it reads (scripts/stage_sum.sh: its part of the configuration, the flow
# scripts that part names, the results before it) and reruns only when they change. ORFS itself goes by file
# dates, so a stage calls the do- targets, which check nothing.
orfs = env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(FLOW_THREADS) $(2)

after = $(addprefix $(call results,$(1))/,$(2))
func_sdc = flow/sdc/$(1).func.sdc

# the slice's synthesis reads only the modules that its configuration names
level_rtl_gsb_slice = $(foreach file,$(RTL),$(if $(shell grep -qw $(basename $(notdir $(file))) \
  flow/gsb_slice/config.mk && echo 1),$(file)))
level_rtl_gsb_top = $(RTL)
synth_inputs = $(level_rtl_$(1)) $(call func_sdc,$(1)) $(if $(filter gsb_top,$(1)),$(SLICE_VIEWS))
synth_run = $(call orfs,$(1),clean_synth) && $(call orfs,$(1),synth)
floorplan_run = $(call orfs,$(1),do-floorplan)
global_place_run = $(call orfs,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
place_run = $(call orfs,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
cts_run = $(call orfs,$(1),do-cts)
# The clock trunks are routed between global and detailed routing (flow/scripts/trunk_route.tcl).
route_run = $(call orfs,$(1),do-5_1_grt) && \
  $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/trunk_route.tcl RUN_LOG_NAME_STEM=5_1_trunk) && \
  $(call orfs,$(1),$(route_steps_$(1)))
route_steps_gsb_slice := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
# The top's routed database is the hold repair's, which writes 5_route.odb itself.
route_steps_gsb_top := do-5_2_route do-5_3_fillcell do-5_route.sdc
eco_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract) && \
  $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco)
final_run = $(call orfs,$(1),do-finish) && $(call orfs,$(1),do-gds)

# The top is built on the slice's abstract, one corner a session. CI takes it from the placed slice and a full
# build from the routed one. The flow names libraries for its slow and fast corners only, so the typical list is
# given here in the platform's terms.
SLICE_ABSTRACT_FROM ?= final
abstract_source_place := 3_place
abstract_source_final := 6_final
abstract_inputs_place := 3_place.odb
abstract_inputs_final := 6_final.odb 6_final.spef
abstract_run = $(foreach corner,$(CORNERS),$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
  ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=$(abstract_source_$(SLICE_ABSTRACT_FROM)) \
  'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)' RUN_LOG_NAME_STEM=abstract_$(corner)) && ) true

# hand-off views
# The slice hands over the abstract that the top was built on. The top's timing models are written one corner
# a session, since with several loaded the fast model takes the slow clock-to-output, and each mode's SDC is
# written in a session of its own, since OpenSTA can't replace a port delay that has a reference pin.
# ASAP7 has one set of extraction rules, so a level has one SPEF, which serves every corner.
VIEWS ?= $(BUILD)/views
# the kit holds a second release of one FF library, which the platform does not use
kit_libs = $(filter-out %_250407.lib.gz,$(foreach part,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(part)_$(vt)_$(1)_nldm_*.lib*))))
macro_libs = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib)
kit_corner_slow := SS
kit_corner_typical := TT
kit_corner_fast := FF

# $(1) level, $(2) corner, $(3) mode, or nothing for the corner's timing model
view_log = $(VIEWS)/logs/$(1).$(2)$(if $(3),.$(3)).log
view_session = { VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) VIEW_OUT=$(VIEWS)/$(1) \
  VIEW_ODB=$(call results,$(1))/6_final.odb VIEW_SPEF=$(call results,$(1))/6_final.spef \
  VIEW_LIBS="$(call kit_libs,$(kit_corner_$(2))) $(macro_libs) $(if $(filter gsb_top,$(1)),$(call results,gsb_slice)/gsb_slice_$(2).lib)" \
  openroad -no_init -exit -threads $(THREADS) scripts/write_views.tcl > $(view_log) 2>&1 \
  || { tail -n 5 $(view_log); false; }; }

view_models_gsb_slice = cp $(SLICE_VIEWS) $(VIEWS)/gsb_slice/
view_models_gsb_top = $(foreach corner,$(CORNERS),$(call view_session,gsb_top,$(corner)) && ) true

views_run = rm -rf $(VIEWS)/$(1) $(VIEWS)/logs/$(1).* && mkdir -p $(VIEWS)/$(1) $(VIEWS)/logs && $(view_models_$(1)) && \
  $(foreach mode,func shift,$(call view_session,$(1),slow,$(mode)) && ) \
  cp $(call results,$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds && \
  cp $(call results,$(1))/6_final.v $(VIEWS)/$(1)/$(1).v && \
  cp $(call results,$(1))/6_final.spef $(VIEWS)/$(1)/$(1).spef

# The views are read back, and a view that is missing, can't be read or differs from its database fails.
# make signoff runs the same check among its own scripts.
.PHONY: check-views
check-views: $(foreach name,$(LEVELS),$(call stamp,$(name),views).done)
	scripts/check_views.sh --threads $(THREADS) --build $(BUILD) $(VIEWS)

# the generated tables of the integration notes, from the checked views and the sign-off results
.PHONY: integration-tables
integration-tables: check-views
	$(PYTHON) scripts/integration_tables.py --views $(VIEWS) --build $(BUILD) --out doc/integration_tables.rst

# The sums are taken under make -n as well, so that it shows the stages that a change reruns. In a dry run
# an input that an earlier stage has yet to write leaves the stage to run.
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(1) level, $(2) stage, $(3) stage before, $(4) inputs
define stage
$(call stamp,$(1),$(2)).sum: $(if $(3),$(call stamp,$(1),$(3)).done) FORCE
	+@mkdir -p $$(@D)
	+@scripts/stage_sum.sh $(1) $(2) $(4) > $$@.new $(if $(dry_run),2> /dev/null || rm -f $$@.new $$@)
	+@if [ ! -e $$@.new ]; then true; elif cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stamp,$(1),$(2)).done: $(call stamp,$(1),$(2)).sum
	$(call $(2)_run,$(1))
	@touch $$@

.PHONY: $(2)-$(1)
$(2)-$(1): $(call stamp,$(1),$(2)).done
endef

# Every stage of the top reads the slice's abstract and timing views, which can change while its own
# inputs stay the same.
level_views_gsb_top = $(SLICE_VIEWS)

define level
$(call stage,$(1),synth,,$(call synth_inputs,$(1)))
$(call stage,$(1),floorplan,synth,$(call after,$(1),1_2_yosys.v 1_synth.sdc 1_synth.odb) $(level_views_$(1)))
$(call stage,$(1),global_place,floorplan,$(call after,$(1),2_floorplan.odb) $(level_views_$(1)))
$(call stage,$(1),place,global_place,$(call after,$(1),3_3_place_gp.odb) $(level_views_$(1)))
$(call stage,$(1),cts,place,$(call after,$(1),3_place.odb 3_place.sdc) $(call func_sdc,$(1)) $(level_views_$(1)))
$(call stage,$(1),route,cts,$(call after,$(1),4_cts.odb 4_cts.sdc) $(level_views_$(1)) \
  flow/scripts/trunk_route.tcl flow/scripts/trunk_pass.tcl flow/scripts/trunk_nets.tcl)
$(call stage,$(1),final,$(final_after_$(1)),$(call after,$(1),5_route.odb 5_route.sdc) $(level_views_$(1)) \
  $(if $(filter gsb_top,$(1)),$(call results,gsb_slice)/6_final.gds))
$(call stage,$(1),views,final,$(call after,$(1),6_final.odb 6_final.gds 6_final.v 6_final.spef) \
  $(level_views_$(1)) $(wildcard flow/sdc/$(1).*.sdc) scripts/write_views.tcl)
endef

final_after_gsb_slice := route
final_after_gsb_top := eco
$(foreach name,$(LEVELS),$(eval $(call level,$(name))))
$(eval $(call stage,gsb_top,eco,route,$(call after,gsb_top,5_3_fillcell.odb 5_1_grt.sdc) $(SLICE_VIEWS) \
  flow/scripts/eco_extract.tcl flow/scripts/eco_hold.tcl flow/scripts/trunk_nets.tcl))
$(eval $(call stage,gsb_slice,abstract,$(SLICE_ABSTRACT_FROM),$(call after,gsb_slice,$(abstract_inputs_$(SLICE_ABSTRACT_FROM))) \
  $(call func_sdc,gsb_slice) flow/scripts/abstract.tcl))

$(call stamp,gsb_top,synth).sum: $(call stamp,gsb_slice,abstract).done

synth floorplan global_place place cts route final views: %: $(foreach name,$(LEVELS),%-$(name))

$(call stamp,gsb_slice,views).sum: $(call stamp,gsb_slice,abstract).done

# The README pictures are drawn from the newest database of each level, the top with the slice's own layout
# inside each slice.
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef) fakeregfile_64x64.lef fakeregfile_128x64.lef) \
  $(call results,gsb_slice)/gsb_slice.lef

.PHONY: picture
picture:
	@mkdir -p $(BUILD)/picture doc/images
	@$(foreach name,$(LEVELS),printf 'read_db %s\nwrite_def %s\n' \
	  $(firstword $(wildcard $(call results,$(name))/6_final.odb) $(call results,$(name))/3_place.odb) \
	  $(BUILD)/picture/$(name).def > $(BUILD)/picture/$(name).tcl && \
	  openroad -no_init -exit -threads $(THREADS) $(BUILD)/picture/$(name).tcl > $(BUILD)/picture/$(name).log 2>&1 \
	  || { tail -n 5 $(BUILD)/picture/$(name).log; false; } && ) true
	@$(foreach name,$(LEVELS),{ DEF=$(BUILD)/picture/$(name).def PNG=doc/images/$(name).png LEFS="$(PICTURE_LEFS)" \
	  $(if $(filter gsb_top,$(name)),BLOCK_DEFS=$(BUILD)/picture/gsb_slice.def) \
	  klayout -zz -r scripts/layout_picture.py > $(BUILD)/picture/$(name).png.log 2>&1; status=$$?; \
	  grep layout_picture: $(BUILD)/picture/$(name).png.log; test $$status -eq 0; } && ) true

# Placement and supply wiring from the tree step to the final database. The global route's repair is the
# route stage's named cell-changing step, and the top's hold repair on the routed top (eco) the other; their
# cells are reported apart, and any other difference fails.
compare_placement = openroad -python -exit scripts/compare_placement.py $(call after,$(1),4_cts.odb 6_final.odb) \
  --step global_route_repair=$(call results,$(1))/5_1_grt.odb \
  $(if $(filter gsb_top,$(1)),--hold-repair-cells $(BUILD)/$(1)/reports/asap7/$(1)/base/5_4_eco_cells.rpt)

.PHONY: compare-placement
compare-placement: $(foreach name,$(LEVELS),$(call stamp,$(name),final).done)
	@status=0; $(foreach name,$(LEVELS),$(call compare_placement,$(name)) || status=1;) exit $$status

# Power by group from sign-off's instance power tables of both levels, with each level's power_mw beside it.
POWER_RUN ?= the sign-off run in $(BUILD)/signoff
power_groups = $(PYTHON) scripts/power_groups.py \
  --slice $(BUILD)/signoff/gsb_slice/power/instances.tsv --top $(BUILD)/signoff/gsb_top/power/instances.tsv \
  --slice-report $(BUILD)/signoff/gsb_slice/report.json --top-report $(BUILD)/signoff/gsb_top/report.json \
  --run "$(POWER_RUN)" --out $(1)

.PHONY: power-groups
power-groups:
	$(call power_groups,runs/power_groups.rst)

# sign-off
# The project's own sign-off scripts join SIGNOFF_SCRIPTS as they are written, each as a command that exits
# non-zero on a miss, followed by '|| status=1;'. Every level and script runs even after a miss.
SIGNOFF_SCRIPTS := $(foreach name,$(LEVELS),openroad -python -exit scripts/check_floorplan.py \
  flow/$(name)/config.mk $(call results,$(name))/6_final.odb || status=1; \
  $(PYTHON) scripts/scan_shift_sim.py --top $(name) --threads $(THREADS) \
  $(if $(filter gsb_top,$(name)),--exempt scripts/scan_exempt.txt) $(call results,$(name))/6_final.odb \
  $(if $(filter gsb_top,$(name)),$(call results,gsb_slice)/6_final.odb) || status=1; \
  scripts/xcheck_reset.sh $(name) $(call results,$(name))/6_final.odb \
  $(if $(filter gsb_top,$(name)),$(call results,gsb_slice)/6_final.odb) || status=1; \
  openroad -python -exit scripts/vt_share.py $(call results,$(name))/6_final.odb \
  $(if $(filter gsb_top,$(name)),--block 'u_slice*=$(call results,gsb_slice)/6_final.odb') || status=1; \
  openroad -python -exit scripts/route_rules.py $(name) $(call results,$(name))/6_final.odb || status=1; \
  $(call compare_placement,$(name)) || status=1;) \
  scripts/latency_check.sh --threads $(THREADS) || status=1; \
  scripts/flat_timing.sh --threads $(THREADS) || status=1; \
  $(PYTHON) scripts/top_ir.py --threads $(THREADS) || status=1; \
  scripts/check_views.sh --threads $(THREADS) --build $(BUILD) $(VIEWS) || status=1; \
  $(call power_groups,$(BUILD)/signoff/power_groups.rst) || status=1;

# Sign-off adds each SRAM's 1.8 mW to the power of its Liberty view, so it reads copies of the kit's views
# without their own power.
SRAM_SIGNOFF_LIBS := $(addprefix $(BUILD)/lib/,fakeregfile_64x64.lib fakeregfile_128x64.lib)
$(BUILD)/lib/fakeregfile_%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_%.lib scripts/sram_power_lib.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_power_lib.py $< $@

# Each level's run leaves its exit status beside its log, so that every level and script runs even after a
# miss. The slice's run can start while the top is built (make -j2 signoff); the top's needs the slice's report.
.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: views-% $(SRAM_SIGNOFF_LIBS)
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/$*.status
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) > $(BUILD)/signoff/$*.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$*.status; tail -n 1 $(BUILD)/signoff/$*.log
signoff-gsb_top: signoff-gsb_slice

signoff: $(addprefix signoff-,$(LEVELS)) views
	@status=0; \
	for name in $(LEVELS); do test "$$(cat $(BUILD)/signoff/$$name.status)" = 0 || status=1; done; \
	$(SIGNOFF_SCRIPTS) \
	exit $$status

# continuous integration
# Every step runs, even after another has failed, and leaves build/ci/STEP.pass or STEP.fail beside its log.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_LAYOUT_CHECKS := macros,grid
CI_STEPS := ci-bench ci-place-gsb_slice ci-synth-gsb_top ci-function-gsb_slice ci-function-gsb_top \
  ci-early-gsb_slice ci-early-gsb_top ci-layout-gsb_slice ci-floorplan-gsb_slice
CI_JOBS ?= 3
CI_THREADS ?= 4

# A run whose failures all stand in signoff/pending exits 0, so the items are read instead. The rows that the
# final layout needs cover nothing on a placed one, and only those complaints are passed over.
checks_passed = $(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  sys.exit(any(item["status"] != "pass" and not item["name"].startswith("pending/") \
  for name in sys.argv[2:] for item in checks[name]["items"]))'

ci_step = @mkdir -p $(BUILD)/ci && start=$$(date +%s) && echo "$@: started" && \
  if ( $(1) ) > $(BUILD)/ci/$@.log 2>&1; then result=pass; else result=fail; fi && \
  echo "$@: $$result in $$(( $$(date +%s) - start )) s" && tail -n 3 $(BUILD)/ci/$@.log && \
  touch $(BUILD)/ci/$@.$$result && test $$result = pass

.PHONY: $(CI_STEPS)
ci-function-gsb_slice ci-function-gsb_top ci-early-gsb_slice ci-early-gsb_top ci-layout-gsb_slice: $(SRAM_SIGNOFF_LIBS)
ci-function-gsb_slice ci-function-gsb_top: ci-function-%:
	$(call ci_step,$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(THREADS))

# every run of tb/runs.txt, since sign-off's bench takes at most twelve
ci-bench:
	$(call ci_step,THREADS=$(THREADS) tb/run.sh)

ci-place-gsb_slice:
	$(call ci_step,$(MAKE) --no-print-directory place-gsb_slice)

ci-synth-gsb_top: ci-place-gsb_slice
	$(call ci_step,$(MAKE) --no-print-directory SLICE_ABSTRACT_FROM=place synth-gsb_top)

ci-early-gsb_slice: ci-place-gsb_slice
	$(call ci_step,$(SIGNOFF) run signoff/gsb_slice.toml --early $(call results,gsb_slice)/3_place.odb -j $(THREADS))

ci-early-gsb_top: ci-synth-gsb_top
	$(call ci_step,$(SIGNOFF) run signoff/gsb_top.toml --early $(call results,gsb_top)/1_2_yosys.v -j $(THREADS))

# The placed slice is held to the macro and supply checks of sign-off, which otherwise wait for the final layout.
ci-layout-gsb_slice: ci-place-gsb_slice
	$(call ci_step,$(SIGNOFF) run signoff/gsb_slice.toml --only $(CI_LAYOUT_CHECKS) -j $(THREADS) \
	  -D odb=$(call results,gsb_slice)/3_place.odb --out $(BUILD)/signoff/gsb_slice.placed ; \
	  $(checks_passed) $(BUILD)/signoff/gsb_slice.placed/report.json $(subst $(comma), ,$(CI_LAYOUT_CHECKS)))

ci-floorplan-gsb_slice: ci-place-gsb_slice
	$(call ci_step,openroad -python -exit scripts/check_floorplan.py flow/gsb_slice/config.mk \
	  $(call results,gsb_slice)/3_place.odb)

ci:
	@rm -rf $(BUILD)/ci
	-@$(MAKE) --no-print-directory -k -j $(CI_JOBS) THREADS=$(CI_THREADS) $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(BUILD)/ci/$$step.pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) views ci signoff lint)
