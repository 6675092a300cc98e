# Map-bound mends: the bench of the mends on the map-bound RTL that they change, where each case added for a
# mend must fail for that mend. side_estimate fails at 4 banks, where an estimate command issued while a
# report of its index was in the side lane's read or write cycle read the row from before that report. At 8
# banks there is no side lane, and the case passes on the map-bound RTL.

MAP_MENDS_DIR = eco/map_mends
MAP_MENDS_BEFORE = build/map_mends_before
MAP_MENDS_BOUND = $(MAP_MENDS_BEFORE)/map_bound
MAP_MENDS_FAILS_4 = side_estimate='side_estimate: estimate command taken one edge after a report to index [0-9]+ read'

.PHONY: map-mends-bench-before
map-mends-bench-before: b4-src
	rm -rf $(MAP_MENDS_BOUND)
	mkdir -p $(MAP_MENDS_BOUND)
	cp -r rtl tb design.json $(MAP_MENDS_BOUND)/
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_MENDS_BOUND) < $(NSR_DIR)/spec.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_MENDS_BOUND) < $(SENSOR_READY_DIR)/spec.patch
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_MENDS_BOUND) < $(CORRECTIONS_PATCH)
	patch -s -p1 --no-backup-if-mismatch -d $(MAP_MENDS_BOUND) < $(MAP_BOUND_PATCH)
	@if find $(MAP_MENDS_BOUND) -name '*.rej' | grep -q .; then echo "a patch did not apply"; exit 1; fi
	sed -i -e 's@^rtl/@$(MAP_MENDS_BOUND)/rtl/@' $(MAP_MENDS_BOUND)/rtl/files.f
	$(CORRECTIONS_DIR)/bench_before.sh $(MAP_MENDS_BEFORE)/banks_4 $(B4_SRC)/tb \
	    $(MAP_MENDS_BOUND)/rtl/files.f rtl/$(B4).sv $(MAP_MENDS_FAILS_4)
