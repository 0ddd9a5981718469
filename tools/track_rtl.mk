# ----------------------------------------------------------------------
# track_rtl.mk    Tracking at Q1 0x4000 on the chip RTL, in Poppy
# ----------------------------------------------------------------------

POPPY             ?= poppy
TRACK_RTL_OUT     ?= build/track_rtl
TRACK_RTL_THREADS ?= 2
TRACK_RTL_SECONDS ?= 900

TRACK_RTL_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TRACK_RTL_MODELS = $(TRACK_RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(TRACK_RTL_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(TRACK_RTL_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                   signoff/views/bondpad_70x70.v tb/sram_models.sv
TRACK_RTL_BENCH := tests/tb_extra.sv tests/fb_taps_192.sv \
                   tests/cases/track_echo/stream.hex tests/cases/track_echo/sent.hex \
                   tests/cases/track_q1/config.hex tests/cases/track_q1/reference.hex

# Feedback length K and core_clk period in ns of each run
TRACK_RTL_RUNS := 164/6.667 164/7.519 192/6.667 192/7.519

.PHONY: check-track-rtl track-rtl-runs

# ======================================================================
# Runs
# ======================================================================

track-rtl-runs:
	@rm -rf $(TRACK_RTL_OUT)
	@mkdir -p $(TRACK_RTL_OUT)
	@missing=""; \
	 command -v $(POPPY) > /dev/null || missing="$$missing simulator '$(POPPY)',"; \
	 [ -n "$(PDK_ROOT)" ] || missing="$$missing PDK_ROOT,"; \
	 [ -s design.json ] || missing="$$missing design.json,"; \
	 for file in $(TRACK_RTL_MODELS) $(TRACK_RTL_BENCH); do \
	     [ -s $$file ] || missing="$$missing $$file,"; \
	 done; \
	 if [ -z "$$missing" ]; then \
	     python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" design.json \
	         > $(TRACK_RTL_OUT)/design.f || missing="$$missing the file list of design.json,"; \
	     for file in $$(cat $(TRACK_RTL_OUT)/design.f); do \
	         [ -s $$file ] || missing="$$missing $$file,"; \
	     done; \
	 fi; \
	 if [ -n "$$missing" ]; then \
	     echo "check-track-rtl: missing$${missing%,}"; \
	     echo "Tracking RTL: FAIL, 4 of 4 runs"; exit 2; \
	 fi
	@{ echo "+define+FUNCTIONAL"; echo "-nospecify"; echo "-I tb"; \
	   for file in $(TRACK_RTL_MODELS); do echo $$file; done; \
	   cat $(TRACK_RTL_OUT)/design.f; echo tests/tb_extra.sv; } > $(TRACK_RTL_OUT)/files.f
	@for run in $(TRACK_RTL_RUNS); do \
	     taps=$${run%/*}; period=$${run#*/}; dir=$(TRACK_RTL_OUT)/k$${taps}_$$period; \
	     mkdir -p $$dir; \
	     if [ $$taps = 192 ]; then top="tests/fb_taps_192.sv --top tb_extra --top fb_taps_192"; \
	     else top="--top tb_extra"; fi; \
	     ( start=$$(date +%s); \
	       timeout $(TRACK_RTL_SECONDS) $(POPPY) sim -f $(TRACK_RTL_OUT)/files.f $$top --timescale 1ns/1ps --seed 1 \
	           --threads $(TRACK_RTL_THREADS) --build-threads $(TRACK_RTL_THREADS) \
	           +period_ns=$$period +test=track_q1 > $$dir/run.log 2>&1; \
	       echo $$? > $$dir/exit; \
	       echo $$(( $$(date +%s) - start )) > $$dir/seconds ) & \
	 done; \
	 wait

# ======================================================================
# Verdict
# ======================================================================

# A run passes on exit 0, BENCH PASS, its summary line at its period and
# no error line. The simulator exits 0 on BENCH FAIL, so the log decides.
# The K = 192 runs must also print FB_TAPS 192 from the second top, since
# a length left at 164 runs without complaint.
check-track-rtl: track-rtl-runs
	@failed=0; \
	 for run in $(TRACK_RTL_RUNS); do \
	     taps=$${run%/*}; period=$${run#*/}; dir=$(TRACK_RTL_OUT)/k$${taps}_$$period; log=$$dir/run.log; \
	     code=$$(cat $$dir/exit 2> /dev/null || echo none); \
	     seconds=$$(cat $$dir/seconds 2> /dev/null || echo "?"); \
	     summary=$$(grep -s -E "track_q1 at core_clk $$period ns: " $$log | sed -E 's/^.* ns: //'); \
	     problem=""; \
	     case $$code in \
	         0)   ;; \
	         124) problem="time-out after $(TRACK_RTL_SECONDS) s" ;; \
	         *)   problem="simulator exit $$code" ;; \
	     esac; \
	     [ -n "$$summary" ] || problem="$${problem:+$$problem, }no summary line at $$period ns"; \
	     grep -s -q -x "BENCH PASS" $$log || problem="$${problem:+$$problem, }no BENCH PASS"; \
	     if grep -s -q -E "(^|\] )ERROR[: ]|(^|[: ])error:" $$log; then problem="$${problem:+$$problem, }error lines"; fi; \
	     if [ $$taps = 192 ] && ! grep -s -q "^fb_taps_192: FB_TAPS 192," $$log; then \
	         problem="$${problem:+$$problem, }FB_TAPS 192 not shown"; fi; \
	     if [ -z "$$problem" ]; then \
	         echo "track_q1 K $$taps at core_clk $$period ns: PASS in $$seconds s, $$summary"; \
	     else \
	         failed=$$((failed + 1)); \
	         echo "track_q1 K $$taps at core_clk $$period ns: FAIL ($$problem) in $$seconds s, log $$log"; \
	         [ -z "$$summary" ] || echo "    $$summary"; \
	         grep -s -E "(^|\] )ERROR[: ]|(^|[: ])error:|^BENCH FAIL" $$log | head -5 | sed 's/^/    /'; \
	     fi; \
	 done; \
	 if [ $$failed = 0 ]; then \
	     echo "Tracking RTL: PASS"; \
	 else \
	     echo "Tracking RTL: FAIL, $$failed of 4 runs"; exit 1; \
	 fi
