# ----------------------------------------------------------------------------
# sim.mk : testbench builds and runs in Verilator and Poppy
# ----------------------------------------------------------------------------

BENCH_TOP    ?= fairmont_sar_tb
BENCH_FILES  ?= tb/files.f
BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 0.909
BENCH_SEED   ?= 1
BENCH_EXTRA  ?=
BENCH_JOBS   ?= 4
BENCH_TESTS  ?= workload latency check_errors silent_plane sparse resets \
                pause skew erasures registers tx_planes resync

VERILATOR    ?= verilator
POPPY        ?= poppy

VERILATOR_DIR  = $(BENCH_DIR)/verilator
VERILATOR_SIM  = $(VERILATOR_DIR)/$(BENCH_TOP)
POPPY_LOGS     = $(BENCH_DIR)/poppy

.PHONY: bench bench-build bench-seeds bench-poppy bench-poppy-random

# ============================================================================
# Verilator, as the sign-off bench check runs it
# ============================================================================

$(VERILATOR_SIM): $(BENCH_FILES) $(filter-out +%,$(shell cat $(BENCH_FILES) 2>/dev/null)) $(sort $(wildcard tb/*.svh $(dir $(BENCH_FILES))*.svh)) $(BENCH_EXTRA)
	mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -f $(BENCH_FILES) $(BENCH_EXTRA) \
	  --Mdir $(VERILATOR_DIR) -o $(BENCH_TOP) -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) \
	  > $(VERILATOR_DIR)/build.log 2>&1 || (tail -20 $(VERILATOR_DIR)/build.log; exit 1)

bench-build: $(VERILATOR_SIM)

# Every run in turn, with its wall time; the run passes when its last line is BENCH PASS
bench: $(VERILATOR_SIM)
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(VERILATOR_DIR)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(VERILATOR_SIM) +test=$$test +seed=$(BENCH_SEED) +verilator+seed+$(BENCH_SEED) \
	    +verilator+quiet +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-5s %6d ms  %s\n' $$test $$verdict $$ms "$$(grep -h '^FIGURE\|^BENCH FAIL' $$log | tr '\n' ' ')"; \
	done; \
	echo "total $$total ms"; exit $$failed

# Every run at each seed of BENCH_SEEDS, with the seeds at which it fails
BENCH_SEEDS ?= $(shell seq 1 200)

bench-seeds: $(VERILATOR_SIM)
	@mkdir -p $(VERILATOR_DIR)/seeds; failed=0; \
	for test in $(BENCH_TESTS); do \
	  printf '%s\n' $(BENCH_SEEDS) | xargs -P $(BENCH_JOBS) -I{} sh -c \
	    "$(VERILATOR_SIM) +test=$$test +seed={} +verilator+seed+{} +verilator+quiet \
	     +period_ns=$(BENCH_PERIOD) > $(VERILATOR_DIR)/seeds/$${test}_{}.log 2>&1"; \
	  bad=""; \
	  for seed in $(BENCH_SEEDS); do \
	    [ "$$(tail -n 1 $(VERILATOR_DIR)/seeds/$${test}_$$seed.log)" = "BENCH PASS" ] || bad="$$bad $$seed"; \
	  done; \
	  count=$$(echo $$bad | wc -w); \
	  printf '%-14s %3d of %d seeds fail%s\n' $$test $$count $(words $(BENCH_SEEDS)) "$${bad:+:$$bad}"; \
	  [ $$count -eq 0 ] || failed=1; \
	done; exit $$failed

bench-%: $(VERILATOR_SIM)
	$(VERILATOR_SIM) +test=$* +seed=$(BENCH_SEED) +verilator+seed+$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

# ============================================================================
# Poppy, four-state
# ============================================================================

bench-poppy:
	@mkdir -p $(POPPY_LOGS); failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(POPPY_LOGS)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(BENCH_FILES) $(BENCH_EXTRA) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 4 \
	    +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-5s %6d ms  %s\n' $$test $$verdict $$ms "$$(grep -h '^FIGURE\|^BENCH FAIL' $$log | tr '\n' ' ')"; \
	done; exit $$failed

bench-poppy-%:
	@mkdir -p $(POPPY_LOGS)
	$(POPPY) sim -f $(BENCH_FILES) $(BENCH_EXTRA) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 4 \
	  +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

# Resets from a random state of every flop and memory in the block
bench-poppy-random:
	@mkdir -p $(POPPY_LOGS)
	$(POPPY) sim -f $(BENCH_FILES) $(BENCH_EXTRA) --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 4 \
	  --two-state=random:$(BENCH_SEED) --two-state-module fairmont_sar \
	  +test=resets +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)
