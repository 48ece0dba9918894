# Slice bench from random power-up states

BENCH_CONFIG ?= signoff/dir_slice.toml
BENCH_WORK ?= build/bench_seeds
BENCH_SEEDS ?= $(shell seq 101 116)
BENCH_THREADS ?= 4
BENCH_EXTRA ?=
BENCH_PLUSARGS ?=
BENCH_RUN_LIMIT := 60
FLOW_HOME ?= /opt/orfs/flow
KIT_SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Design and bench files as the sign-off configuration names them
bench_config = $(shell python3 -c 'import json, sys, tomllib; \
  config = tomllib.load(open(sys.argv[1], "rb")); design = json.load(open(config["design"])); bench = design["bench"]; \
  print(" ".join(str(item) for item in $(1)))' $(BENCH_CONFIG))

BENCH_RTL = $(call bench_config,design["files"])
BENCH_FILES = $(call bench_config,bench["files"])
BENCH_MACROS = $(call bench_config,[name for macro in config["macro"] for name in macro.get("model") or []])
BENCH_INC = $(sort $(call bench_config,design["inc"] + bench["inc"]) $(patsubst %/,%,$(dir $(BENCH_FILES))))
BENCH_TOP = $(call bench_config,[bench["top"]])
BENCH_PERIOD = $(call bench_config,[design["clocks"][0]["period_ns"]])
BENCH_SOURCES = $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_EXTRA)
BENCH_HEADERS = $(wildcard $(addsuffix /*.vh,$(BENCH_INC)) $(addsuffix /*.svh,$(BENCH_INC)))

.PHONY: bench-seeds

# The kit's clock gate stands in for the sign-off's model of it. The asynchronous
# flop is cut out, as for the project's other cell models.
$(BENCH_WORK)/asap7_seq.v: $(KIT_SEQ_MODELS)
	@mkdir -p $(@D)
	sed -e '/^module DFFASRHQNx1_/,/^endmodule/d' $< > $@

$(BENCH_WORK)/bench.stamp: FORCE
	$(call content_stamp,$@,$(BENCH_CONFIG) $(BENCH_SOURCES) $(BENCH_HEADERS) mk/bench.mk,$(BENCH_INC))

# Same Verilator options as the sign-off's bench build
$(BENCH_WORK)/obj/bench: $(BENCH_WORK)/bench.stamp $(BENCH_WORK)/asap7_seq.v
	rm -rf $(@D)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(@D) --cc --main --exe \
	  --prefix Vbench --top-module $(BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 $(addprefix -I,$(BENCH_INC)) -I. \
	  $(BENCH_WORK)/asap7_seq.v $(BENCH_SOURCES) $(call logged,$(BENCH_WORK)/verilate.log)
	make -s -C $(@D) -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  $(call logged,$(BENCH_WORK)/compile.log)

# Every run of the bench from each seed, with every variable random at the start.
# A run passes when it exits 0 and its last line is BENCH PASS, with no error,
# failed assertion or BENCH FAIL before it.
bench-seeds: $(BENCH_WORK)/obj/bench
	@python3 -c 'import json, sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	  print("\n".join(json.load(open(config["design"]))["bench"]["plusargs"]))' $(BENCH_CONFIG) > $(BENCH_WORK)/runs.txt
	@runs=0; failed=0; \
	for seed in $(BENCH_SEEDS); do \
	  mkdir -p $(BENCH_WORK)/seed$$seed; \
	  index=0; \
	  while read -r arguments; do \
	    index=$$((index + 1)); \
	    runs=$$((runs + 1)); \
	    log=$(BENCH_WORK)/seed$$seed/run$$index.log; \
	    timeout $(BENCH_RUN_LIMIT) $(BENCH_WORK)/obj/bench $$arguments $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) \
	      +verilator+rand+reset+2 +verilator+seed+$$seed < /dev/null > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || \
	       grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	      failed=$$((failed + 1)); \
	      first=$$(grep -m 1 -e '%Error' -e 'ERROR' -e 'BENCH FAIL' $$log || echo "$$last"); \
	      echo "seed $$seed, $$arguments: exit $$code, $$first"; \
	    fi; \
	  done < $(BENCH_WORK)/runs.txt; \
	done; \
	if [ $$runs -eq 0 ] || [ $$failed -gt 0 ]; then \
	  echo "bench seeds: FAIL, $$failed of $$runs runs failed, logs in $(BENCH_WORK)"; exit 1; \
	fi; \
	echo "bench seeds: PASS, $$runs runs from seeds $(firstword $(BENCH_SEEDS)) to $(lastword $(BENCH_SEEDS))"

# Credit assertion on a damaged copy of the RTL
# The spine starts each bank with one request credit more than the in-flight
# table has entries, so a full table is sent a request. The run must stop on
# the table's credit assertion.
CREDIT_WORK := build/bench_credit
CREDIT_RUN := +test=credits_withheld +seed=7

.PHONY: credit-assertion-damaged

credit-assertion-damaged: $(BENCH_WORK)/asap7_seq.v
	rm -rf $(CREDIT_WORK) && mkdir -p $(CREDIT_WORK)/rtl
	cp rtl/*.v rtl/*.vh $(CREDIT_WORK)/rtl/
	sed -i 's/bank_credits\[index\] <= IFT_ENTRIES\[3:0\];/bank_credits[index] <= IFT_ENTRIES[3:0] + 4'"'"'d1;/' $(CREDIT_WORK)/rtl/req_steer.v
	@if cmp -s rtl/req_steer.v $(CREDIT_WORK)/rtl/req_steer.v; then echo "credit assertion: FAIL, the damage was not applied"; exit 1; fi
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(CREDIT_WORK)/obj --cc --main --exe \
	  --prefix Vbench --top-module $(BENCH_TOP) -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -I$(CREDIT_WORK)/rtl $(addprefix -I,$(filter-out rtl,$(BENCH_INC))) -I. \
	  $(BENCH_WORK)/asap7_seq.v $(BENCH_MACROS) $(patsubst rtl/%,$(CREDIT_WORK)/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) \
	  $(call logged,$(CREDIT_WORK)/verilate.log)
	make -s -C $(CREDIT_WORK)/obj -f Vbench.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  $(call logged,$(CREDIT_WORK)/compile.log)
	timeout $(BENCH_RUN_LIMIT) $(CREDIT_WORK)/obj/bench $(CREDIT_RUN) +period_ns=$(BENCH_PERIOD) \
	  +verilator+rand+reset+2 +verilator+seed+1 < /dev/null > $(CREDIT_WORK)/run.log 2>&1; \
	line=$$(grep -m 1 'inflight_table.v:[0-9]*:.*Assertion failed' $(CREDIT_WORK)/run.log); \
	if [ -n "$$line" ]; then echo "$$line"; echo "credit assertion: PASS, the damaged spine fails the table's assertion"; \
	else tail -n 5 $(CREDIT_WORK)/run.log; echo "credit assertion: FAIL, the damaged spine did not fail the table's assertion"; exit 1; fi
