# Frame control repair of 1.2L

FRAMES_DIR           = $(LOWPOWER_DIR)/frames
FRAMES_TEST_THREADS ?= 4
FRAMES_BENCH         = THREADS=$(FRAMES_TEST_THREADS) $(PYTHON) tests/deep/run_bench.py --simulate $(SIMULATE)
# Every error line that the frames run may print without the repair
FRAMES_STREAMS       = cluster half [01]|track stream
FRAMES_LOSS_CASES    = half [01] leading|cluster half [01] alone|track stream alone
FRAMES_BEFORE_ERRORS = ^(drop rate, ($(FRAMES_STREAMS)): dropped-frame words of tags 206 to 220 left in cycles 110 to 152, expected 15 consecutive cycles|latency: frame 69 decision word 220 cycles after its last input word, more than 200|stream loss, ($(FRAMES_LOSS_CASES)): (the time-out drops left over 7 cycles, expected 3 consecutive cycles|decision words [0-9a-f ]+, expected [0-9a-f ]+|not idle after [0-9]+ cycles, .*|(FRAMES|DROPPED) reads [0-9]+, expected [0-9]+)|decision of dropped frame tag 1[678]: expected 4[89][08]0 \(.*\), got [0-9a-f]{4} \(.*\))$$
# Lines that each part must print; the two sequences are those of frame control without the repair
FRAMES_BEFORE_LINES  = \
	'drop rate, cluster half 0: dropped-frame words of tags 206 to 220 left in cycles 110 to 152, expected 15 consecutive cycles' \
	'drop rate, cluster half 1: dropped-frame words of tags 206 to 220 left in cycles 110 to 152, expected 15 consecutive cycles' \
	'drop rate, track stream: dropped-frame words of tags 206 to 220 left in cycles 110 to 152, expected 15 consecutive cycles' \
	'latency: frame 69 decision word 220 cycles after its last input word, more than 200' \
	'stream loss, half 1 leading: decision words 4600 4680 4700 4780 4800 4800 4880 4900 0980 0a00, expected' \
	'stream loss, half 0 leading: decision words 4600 4680 4700 4780 4800 4880 4900 4900 0980 0a00, expected' \
	'stream loss, cluster half 0 alone: the time-out drops left over 7 cycles, expected 3 consecutive cycles' \
	'stream loss, cluster half 1 alone: the time-out drops left over 7 cycles, expected 3 consecutive cycles' \
	'stream loss, track stream alone: the time-out drops left over 7 cycles, expected 3 consecutive cycles'

.PHONY: frames-before-repair

# The frames run of the 1.2L bench on the 1.2L RTL without the frame control repair must fail in every part
frames-before-repair: $(LOWPOWER_DESIGN) $(LOWPOWER_BASE_DESIGN)
	@echo "== 1.2L frames run on the RTL without the frame control repair"
	@$(FRAMES_BENCH) --bench-design $(LOWPOWER_DESIGN) --rtl $(LOWPOWER_BASE_RTL) --out $(FRAMES_DIR)/before_repair \
		--tests frames --title 'frames before the repair' --fail 'frames=$(FRAMES_BEFORE_ERRORS)'
	@for line in $(FRAMES_BEFORE_LINES); do \
		grep -qF "ns: $$line" $(FRAMES_DIR)/before_repair/logs/frames.log \
			|| { echo "FAIL frames before the repair: no error line '$$line'"; exit 1; }; \
	done
	@echo "PASS frames before the repair: every part fails as it must"

# Decision latency of the repaired releases outside the specification's condition, in core cycles from a
# frame's last input word (for a dropped frame, the last word of the streams that sent it)
FRAMES_KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRAMES_LATENCY_CASES = '+case=stale +count=0' '+case=stale +count=4' '+case=stale +count=8' '+case=stale +count=15' \
	'+case=late +count=2' '+case=late +count=3' '+case=late +count=4' '+case=timeout'

# Run the latency harness on one release: folder, sources, RTL files, macros, period, more cases
define frames_latency
	@echo "== decision latency, $(1)"
	@mkdir -p $(FRAMES_DIR)/latency_$(1)
	@{ echo -DFUNCTIONAL; echo +incdir+$(2)/tb; for file in $(3); do echo $$file; done; \
		echo $(2)/tests/models/sg13g2_slgcp_1.sv; echo $(FRAMES_KIT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
		for macro in $(4); do echo $(FRAMES_KIT_MODELS)/RM_IHPSG13_1P_$${macro}_c2_bm_bist.v; done; \
		echo $(2)/tb/vs_tb_pkg.sv; echo $(2)/tb/vs_stream_driver.sv; echo tests/frames/latency_frames.sv; \
	} > $(FRAMES_DIR)/latency_$(1)/harness.f
	@for plusargs in $(FRAMES_LATENCY_CASES) $(6); do \
		THREADS=$(FRAMES_TEST_THREADS) $(SIMULATE) $(FRAMES_DIR)/latency_$(1)/harness.f latency_frames $$plusargs \
			+period_ns=$(5) > $(FRAMES_DIR)/latency_$(1)/run.log 2>&1 || { tail -5 $(FRAMES_DIR)/latency_$(1)/run.log; exit 1; }; \
		lines=$$(grep '^LATENCY ' $(FRAMES_DIR)/latency_$(1)/run.log); \
		if [ -z "$$lines" ] || echo "$$lines" | grep -q 'no decision word\|unknown case'; then \
			echo "FAIL $(1) $$plusargs: $${lines:-no LATENCY line}"; exit 1; fi; \
		echo "$$lines" | sed "s/^/$(1) $$plusargs: /"; \
	done
endef

.PHONY: frames-latency

frames-latency: $(LOWPOWER_DESIGN) $(DEEP_DESIGN) $(FAST_DESIGN)
	$(call frames_latency,1.2L,$(LOWPOWER_SRC),$(LOWPOWER_RTL),512x64 512x32 256x64,8.317,)
	$(call frames_latency,1.3,$(DEEP_SRC),$(DEEP_RTL),1024x64 512x32 256x64,8.317,'+case=stale +count=31')
	$(call frames_latency,1.4,$(FAST_SRC),$(FAST_RTL),512x64 512x32 256x64,7.128,)
