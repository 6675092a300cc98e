# Corrections of 1.3: the corrected bench on the 1.3 RTL, where every case added for a mended bug must fail
# for that bug, at 8 and at 4 banks. Each case is a +test name of its own, and the bench's twelve runs take
# them in (exact, full, resets and registers). flood and flood_worst fail at 4 banks only, since the
# four-report rule holds 8 banks within the bound. quantum_random and block_resume check the blocks of
# rounds against the model, and pass on the 1.3 RTL, so they are not among them.

CORRECTIONS_DIR = eco/corrections
CORRECTIONS_BEFORE = build/corrections_1.3
CORRECTIONS_IGNORED = 'started no frame|ignored'
CORRECTIONS_FAILS = quantum_floor=$(CORRECTIONS_IGNORED) quantum_load=$(CORRECTIONS_IGNORED) \
    alloc_base='holds estimate' map_cycles='MAP_CYCLES' reset_handshakes='Assertion failed'
CORRECTIONS_FAILS_4 = flood='took [0-9]+ cycles, limit' flood_worst='took [0-9]+ cycles, limit'

.PHONY: corrections-bench-1.3
corrections-bench-1.3: 1g1-src b4-src sensor-ready-src
	$(CORRECTIONS_DIR)/bench_before.sh $(CORRECTIONS_BEFORE)/banks_8 $(LEVEL_1G1_BUILD)/src/tb $(SENSOR_READY_RTL_LIST) "" \
	    $(CORRECTIONS_FAILS)
	$(CORRECTIONS_DIR)/bench_before.sh $(CORRECTIONS_BEFORE)/banks_4 $(B4_SRC)/tb $(SENSOR_READY_RTL_LIST) rtl/$(B4).sv \
	    $(CORRECTIONS_FAILS) $(CORRECTIONS_FAILS_4)
