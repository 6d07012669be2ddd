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
