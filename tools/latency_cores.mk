# LATENCY AND CODEWORD INTERVAL AT EVERY CORE COUNT

# Included by scripts/targets.mk. Each core count gets its own vectors from the model and the
# bench as it stands. The bench instantiates dut without parameters, so a configuration sets
# CORES of dut and VECTOR_CORES of the bench.
LATENCY_CORES ?= 3 4 5 6
LATENCY_RUNS ?= sustained idle gaps noisy erasures framelock malformed threshold corrlist registers resets
LATENCY_CASES ?=
LATENCY_BASE ?= 250
LATENCY_INTERVAL ?= 12.000
LATENCY_INTERVAL_RUN ?= sustained
LATENCY_PERIOD_NS ?= 0.7407
LATENCY_WORK ?= $(BUILD)/latency_cores
LATENCY_VECTORS ?=

# The specification states its end-to-end latency limit at CORES = 6. L grows by 36 cycles a core,
# so a smaller core count must stay 36 cycles further below it for each core short of six.
LATENCY_LIMIT_C6 = 480

LATENCY_SIM = timeout 600 poppy sim $(RTL) $(wildcard rtl/macros/*.v) tb/seedsnipe_fec_tb.sv \
    --top latency_cores --timescale 1ns/1ps --threads 4 --build-threads 4 +period_ns=$(LATENCY_PERIOD_NS)

# Reads one run's log with cores, run, want (L), bound and status set by the shell. A failed assertion
# leaves BENCH PASS as the last line, so the exit status and the ERROR lines are read too. A PARAMS
# or FIGURE line that does not parse fails the run, as does a missing one.
LATENCY_CHECK = awk -v cores="$$cores" -v run="$$run" -v want="$$want" -v bound="$$bound" -v status="$$status" \
    -v interval_run="$(LATENCY_INTERVAL_RUN)" -v interval_want="$(LATENCY_INTERVAL)" ' \
    /^NOTE PARAMS / { if ($$0 ~ /^NOTE PARAMS 0x[0-9a-f]+: CORES [0-9]+, L [0-9]+$$/) { params++; got_cores = $$5 + 0; got_l = $$7 + 0 } else unread = $$0 } \
    /^FIGURE latency_cycles / { if ($$0 ~ /^FIGURE latency_cycles [0-9]+$$/) { figures++; latency = $$3 } else unread = $$0 } \
    /^FIGURE codeword_cycles / { if ($$0 ~ /^FIGURE codeword_cycles [0-9]+\.[0-9]+$$/) { intervals++; interval = $$3 } else unread = $$0 } \
    /^BENCH FAIL/ { failed = 1 } \
    /^ERROR/ { errors++ } \
    { last = $$0 } \
    END { \
        if (status != 0) problem = "simulator exit " status; \
        else if (failed) problem = "BENCH FAIL"; \
        else if (errors) problem = errors " ERROR lines"; \
        else if (last != "BENCH PASS") problem = "the log does not end in BENCH PASS"; \
        else if (unread != "") problem = "unread line: " unread; \
        else if (params != 1) problem = (params + 0) " PARAMS lines"; \
        else if (got_cores != cores) problem = "PARAMS gives CORES " got_cores; \
        else if (got_l > bound) problem = "PARAMS gives L " got_l ", above the bound of " bound; \
        else if (got_l != want) problem = "PARAMS gives L " got_l ", want " want; \
        else if (figures != 1) problem = (figures + 0) " latency figures"; \
        else if (latency != want) problem = "latency " latency " cycles, want " want; \
        else if (run == interval_run && intervals != 1) problem = (intervals + 0) " codeword_cycles figures"; \
        else if (run == interval_run && interval != interval_want) problem = "codeword_cycles " interval ", want " interval_want; \
        if (problem != "") { printf "cores %s  %-10s FAIL: %s\n", cores, run, problem; exit 1 } \
        printf "cores %s  %-10s pass  L %s, bound %s%s\n", cores, run, latency, bound, (intervals ? "  codeword_cycles " interval : "") \
    }'

.PHONY: latency-cores latency-cores-bad latency-bound-bad bench-cores6

# The vectors of all core counts are written side by side, one process each. LATENCY_VECTORS names a
# folder of vectors to run in place of the model's, for a single core count.
latency-cores:
	$(if $(and $(LATENCY_VECTORS),$(word 2,$(LATENCY_CORES))),$(error LATENCY_VECTORS serves one core count, not $(LATENCY_CORES)))
	@mkdir -p $(LATENCY_WORK)
	@for cores in $(LATENCY_CORES); do \
	    mkdir -p $(LATENCY_WORK)/cores$$cores; \
	    rm -f $(LATENCY_WORK)/cores$$cores/*.log $(LATENCY_WORK)/cores$$cores/cases.status; \
	done
ifeq ($(LATENCY_VECTORS),)
	@for cores in $(LATENCY_CORES); do \
	    ( python3 model/gen_cases.py --cores $$cores --out $(LATENCY_WORK)/cores$$cores/cases \
	          $(if $(LATENCY_CASES),--only $(LATENCY_CASES)) > $(LATENCY_WORK)/cores$$cores/cases.log 2>&1; \
	      echo $$? > $(LATENCY_WORK)/cores$$cores/cases.status ) & \
	done; wait
endif
	@total=0; failures=0; \
	for cores in $(LATENCY_CORES); do \
	    work=$(LATENCY_WORK)/cores$$cores; \
	    cases=$(or $(LATENCY_VECTORS),$$work/cases); \
	    want=$$(($(LATENCY_BASE) + 36 * cores)); \
	    bound=$$(($(LATENCY_LIMIT_C6) - 36 * (6 - cores))); \
	    if [ -z "$(LATENCY_VECTORS)" ] && [ "$$(cat $$work/cases.status 2>/dev/null)" != 0 ]; then \
	        echo "cores $$cores  FAIL: the model did not write the vectors ($$work/cases.log)"; \
	        failures=$$((failures + 1)); continue; \
	    fi; \
	    if [ ! -d "$$cases" ]; then \
	        echo "cores $$cores  FAIL: no vector folder $$cases"; \
	        failures=$$((failures + 1)); continue; \
	    fi; \
	    printf 'config latency_cores;\n  design seedsnipe_fec_tb;\n  instance seedsnipe_fec_tb use #(.VECTOR_CORES(%s));\n  instance seedsnipe_fec_tb.dut use #(.CORES(%s));\nendconfig\n' \
	        $$cores $$cores > $$work/latency_cores.sv; \
	    for run in $(LATENCY_RUNS); do \
	        total=$$((total + 1)); \
	        $(LATENCY_SIM) $$work/latency_cores.sv +test=$$run +cases=$$cases > $$work/$$run.log 2>&1; \
	        status=$$?; \
	        $(LATENCY_CHECK) $$work/$$run.log || failures=$$((failures + 1)); \
	    done; \
	done > $(LATENCY_WORK)/latency_cores.txt; \
	if [ $$failures = 0 ] && [ $$total -gt 0 ]; then \
	    echo "latency cores: PASS, $$total runs at CORES $(LATENCY_CORES)" >> $(LATENCY_WORK)/latency_cores.txt; \
	else \
	    echo "latency cores: FAIL, $$failures failures in $$total runs at CORES $(LATENCY_CORES)" >> $(LATENCY_WORK)/latency_cores.txt; \
	fi; \
	cat $(LATENCY_WORK)/latency_cores.txt; \
	[ $$failures = 0 ] && [ $$total -gt 0 ]

# $(1) folder, $(2) settings, $(3) FAIL text that the run must print
define latency_reject
	@if $(MAKE) --no-print-directory latency-cores LATENCY_WORK=$(LATENCY_WORK)/bad/$(1) $(2) \
	    > $(LATENCY_WORK)/bad/$(1).log 2>&1; then echo "latency-cores-bad: $(1) was accepted"; exit 1; fi
	@grep -q 'FAIL: $(3)' $(LATENCY_WORK)/bad/$(1).log || { cat $(LATENCY_WORK)/bad/$(1).log; exit 1; }
	@echo "$(1): $$(grep 'FAIL: $(3)' $(LATENCY_WORK)/bad/$(1).log)"
endef

# A wrong LATENCY_BASE, the interval read from a run that prints none, a run that the bench fails,
# a core count that the model refuses, and L over the bound.
latency-cores-bad: latency-bound-bad
	@mkdir -p $(LATENCY_WORK)/bad
	$(call latency_reject,base,LATENCY_CORES=6 LATENCY_RUNS=gaps LATENCY_CASES=gaps LATENCY_BASE=249,PARAMS gives L 466$(COMMA) want 465)
	$(call latency_reject,interval,LATENCY_CORES=6 LATENCY_RUNS=gaps LATENCY_CASES=gaps LATENCY_INTERVAL_RUN=gaps,0 codeword_cycles figures)
	$(call latency_reject,run,LATENCY_CORES=6 LATENCY_RUNS=missing LATENCY_CASES=gaps,BENCH FAIL)
	$(call latency_reject,cores,LATENCY_CORES=7 LATENCY_RUNS=gaps LATENCY_CASES=gaps,the model did not write the vectors)

# A copy of the RTL with LATENCY_BASE 265, which puts L one cycle over the bound at every core count,
# run at CORES = 3 on the committed vectors. LATENCY_BASE follows the copy, so only the bound can
# fail the run.
LATENCY_OVER_BASE = 265
LATENCY_OVER_RTL = $(LATENCY_WORK)/bad/bound_rtl

latency-bound-bad:
	@rm -rf $(LATENCY_OVER_RTL) && mkdir -p $(LATENCY_OVER_RTL)
	@cp rtl/*.v $(LATENCY_OVER_RTL)/
	@sed -i 's/localparam LATENCY_BASE = [0-9]*;/localparam LATENCY_BASE = $(LATENCY_OVER_BASE);/' $(LATENCY_OVER_RTL)/seedsnipe_fec.v
	@grep -q 'localparam LATENCY_BASE = $(LATENCY_OVER_BASE);' $(LATENCY_OVER_RTL)/seedsnipe_fec.v || \
	    { echo "latency-bound-bad: no LATENCY_BASE in $(LATENCY_OVER_RTL)/seedsnipe_fec.v"; exit 1; }
	$(call latency_reject,bound,LATENCY_CORES=3 LATENCY_RUNS=registers LATENCY_VECTORS=tests/cases LATENCY_BASE=$(LATENCY_OVER_BASE) RTL='$(LATENCY_OVER_RTL)/*.v',PARAMS gives L 373$(COMMA) above the bound of 372)

# BENCH AT CORES = 6

# The committed vectors of tests/cases/cores6, all runs.
bench-cores6:
	@$(MAKE) --no-print-directory latency-cores LATENCY_CORES=6 LATENCY_VECTORS=tests/cases/cores6 \
	    LATENCY_WORK=$(LATENCY_WORK)/bench_cores6
