# Map bound and report rate: the bench of the mends on the corrected RTL that they change, where each
# case added for a mend must fail for that mend. report_rate fails at 8 and at 4 banks, since the
# corrected RTL lowers rpt_ready after two same-bank reports. half_banks fails at 4 banks only, where a
# pass over two banks kept pace with a stream of reports on its own Alloc-IDs.

MAP_BOUND_DIR = eco/map_bound
MAP_BOUND_BEFORE = build/map_bound_before
MAP_BOUND_CORRECTED = $(MAP_BOUND_BEFORE)/corrected
MAP_BOUND_FAILS = report_rate='rpt_ready is 0, expected 1'
MAP_BOUND_FAILS_4 = half_banks='half_banks: map [0-9]+ took [0-9]+ cycles, limit'

.PHONY: map-bound-bench-before
map-bound-bench-before: 1g1-src b4-src
	rm -rf $(MAP_BOUND_CORRECTED)
	mkdir -p $(MAP_BOUND_CORRECTED)
	cp -r rtl tb design.json $(MAP_BOUND_CORRECTED)/
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_BOUND_CORRECTED) < $(NSR_DIR)/spec.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_BOUND_CORRECTED) < $(SENSOR_READY_DIR)/spec.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_BOUND_CORRECTED) < $(CORRECTIONS_PATCH)
	@if find $(MAP_BOUND_CORRECTED) -name '*.rej' | grep -q .; then echo "a patch did not apply"; exit 1; fi
	sed -i -e 's@^rtl/@$(MAP_BOUND_CORRECTED)/rtl/@' $(MAP_BOUND_CORRECTED)/rtl/files.f
	$(CORRECTIONS_DIR)/bench_before.sh $(MAP_BOUND_BEFORE)/banks_8 $(LEVEL_1G1_BUILD)/src/tb \
	    $(MAP_BOUND_CORRECTED)/rtl/files.f "" $(MAP_BOUND_FAILS)
	$(CORRECTIONS_DIR)/bench_before.sh $(MAP_BOUND_BEFORE)/banks_4 $(B4_SRC)/tb \
	    $(MAP_BOUND_CORRECTED)/rtl/files.f rtl/$(B4).sv $(MAP_BOUND_FAILS) $(MAP_BOUND_FAILS_4)
