# DRC coverage review: sign-off's drc check under further seeds, and the windows they check together

DRC_REVIEW_CONFIG ?= signoff/flexen_dba_spare.toml

# The draw favours windows dense in cells: a window with no cells is drawn about once in 50 seeds. The
# review of release 1.2 (run 014) ran seeds 1 to 40 in turn, and then kept the seeds below that
# drc-review-screen picked from 41 to 408 by their draw. With the release run's drc folder
# (DRC_REVIEW_EXTRA=release=FOLDER) they check 430 of the die's 450 windows.
DRC_REVIEW_SEEDS ?= $(shell seq 1 40) 53 57 59 66 67 101 104 108 129 133 166 185 218 232 236 241 245 263 275 \
    289 322 332 371 373 402
DRC_REVIEW_OUT ?= build/drc_review
DRC_REVIEW_JOBS ?= 4
DRC_REVIEW_SHARE ?= 95
# Windows that must all be checked, one 'column row' a line (none by default)
DRC_REVIEW_REQUIRE ?=

DRC_REVIEW_REPORTS = $(DRC_REVIEW_SEEDS:%=$(DRC_REVIEW_OUT)/seed_%/report.json)
# Other drc runs on the same GDS, such as the release run's (NAME=FOLDER)
DRC_REVIEW_EXTRA ?=
DRC_REVIEW_RUNS = $(DRC_REVIEW_EXTRA) $(foreach seed,$(DRC_REVIEW_SEEDS),$(seed)=$(DRC_REVIEW_OUT)/seed_$(seed))

.PHONY: drc-review drc-review-bad drc-review-screen

# One run per seed. A run empties its folder first, so its log goes beside it. Its exit code is left
# to the coverage check, which fails on a drc check that did not pass and on a missing report.
$(DRC_REVIEW_OUT)/seed_%/report.json: | $(DRC_REVIEW_CONFIG)
	@mkdir -p $(DRC_REVIEW_OUT)
	-signoff run $(DRC_REVIEW_CONFIG) --only drc --seed $* -j $(DRC_REVIEW_JOBS) --out $(@D) > $(@D).log 2>&1
	@tail -1 $(@D).log

# Further seeds picked by their draw. A run goes on to its result only where its windows hold at least
# three (two once fewer than 40 are left) that no other run has checked or is checking; any other is
# stopped seconds later, long before it has a result, and its folder removed, so that it counts for nothing.
# Every seed started is written to $(DRC_REVIEW_OUT)/screen.log. The seeds kept then go into
# DRC_REVIEW_SEEDS, and drc-review judges the coverage from their reports.
DRC_SCREEN_SEEDS ?= 41-900
DRC_SCREEN_OPTIONS ?=
drc-review-screen: | $(DRC_REVIEW_CONFIG)
	@mkdir -p $(DRC_REVIEW_OUT)
	python3 signoff/drc_screen.py --config $(DRC_REVIEW_CONFIG) --out $(DRC_REVIEW_OUT) --seeds $(DRC_SCREEN_SEEDS) \
	    --jobs $(DRC_REVIEW_JOBS) $(DRC_SCREEN_OPTIONS)

drc-review: $(DRC_REVIEW_REPORTS)
	python3 checks/drc_windows.py --share $(DRC_REVIEW_SHARE) --unchecked $(DRC_REVIEW_OUT)/unchecked.txt \
	    $(if $(DRC_REVIEW_REQUIRE),--require $(DRC_REVIEW_REQUIRE)) $(DRC_REVIEW_RUNS) \
	    > $(DRC_REVIEW_OUT)/drc_windows.log 2>&1; \
	    status=$$?; cat $(DRC_REVIEW_OUT)/drc_windows.log; exit $$status

# Bad sets: the first seed alone at the default share, and the first seed with a run folder that holds
# no report at a share of 0. Each must fail on its own fault and on no other.
DRC_REVIEW_BAD = $(DRC_REVIEW_OUT)/bad
DRC_REVIEW_FIRST = $(firstword $(DRC_REVIEW_SEEDS))

drc-review-bad: $(DRC_REVIEW_OUT)/seed_$(DRC_REVIEW_FIRST)/report.json
	rm -rf $(DRC_REVIEW_BAD)
	mkdir -p $(DRC_REVIEW_BAD)/no_report
	python3 checks/drc_windows.py $(firstword $(DRC_REVIEW_RUNS)) > $(DRC_REVIEW_BAD)/one_seed.log 2>&1; \
	    echo $$? > $(DRC_REVIEW_BAD)/one_seed.status
	python3 checks/drc_windows.py --share 0 $(firstword $(DRC_REVIEW_RUNS)) missing=$(DRC_REVIEW_BAD)/no_report \
	    > $(DRC_REVIEW_BAD)/no_report.log 2>&1; echo $$? > $(DRC_REVIEW_BAD)/no_report.status
	@for case in one_seed no_report; do \
	    grep -E '^(  |FAIL drc_windows)' $(DRC_REVIEW_BAD)/$$case.log || tail -5 $(DRC_REVIEW_BAD)/$$case.log; \
	done
	test "$$(cat $(DRC_REVIEW_BAD)/one_seed.status)" -eq 1
	test "$$(grep -c '^  ' $(DRC_REVIEW_BAD)/one_seed.log)" -eq 1
	grep -Eq '^  [0-9]+ of [0-9]+ windows checked \([0-9.]+%\), below 95%$$' $(DRC_REVIEW_BAD)/one_seed.log
	test "$$(cat $(DRC_REVIEW_BAD)/no_report.status)" -eq 1
	test "$$(grep -c '^  ' $(DRC_REVIEW_BAD)/no_report.log)" -eq 1
	grep -Eq '^  .*/no_report: no report\.json$$' $(DRC_REVIEW_BAD)/no_report.log
	@echo "drc-review-bad: the coverage check fails on one seed alone and on a run without a report"

# Review of release 1.4, the 1.2 GHz grade (run 021), in a folder of its own. The release run's drc folder
# joins it as a hard-linked copy, so that a later sign-off run in the same folder does not change it.
DRC_REVIEW_1G2_CONFIG = signoff/flexen_dba_1g2.toml
DRC_REVIEW_1G2_OUT = build/drc_review_1.4
DRC_REVIEW_1G2_RELEASE ?= build/signoff_release_1g2
# Seeds 1 to 11 and those that drc-review-1.4-screen kept from 12 to 46 (run 021)
DRC_REVIEW_1G2_SEEDS ?= $(shell seq 1 11) 13 14 15 16 18 20 21 24 25 26 30 31 34 37
DRC_REVIEW_1G2 = DRC_REVIEW_CONFIG=$(DRC_REVIEW_1G2_CONFIG) DRC_REVIEW_OUT=$(DRC_REVIEW_1G2_OUT) \
    DRC_REVIEW_SEEDS="$(DRC_REVIEW_1G2_SEEDS)" DRC_REVIEW_EXTRA=release=$(DRC_REVIEW_1G2_OUT)/release

$(DRC_REVIEW_1G2_OUT)/release/report.json: $(DRC_REVIEW_1G2_RELEASE)/report.json
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -al $(DRC_REVIEW_1G2_RELEASE)/drc $(@D)/drc
	cp $< $@

.PHONY: drc-review-1.4 drc-review-1.4-bad drc-review-1.4-screen
drc-review-1.4: $(DRC_REVIEW_1G2_OUT)/release/report.json
	$(MAKE) drc-review $(DRC_REVIEW_1G2)

drc-review-1.4-bad:
	$(MAKE) drc-review-bad $(DRC_REVIEW_1G2)

# At most two drc runs at a time: one kept run beside one screen, or two kept runs
DRC_REVIEW_1G2_SCREEN ?= --decks 1 --screens 1
drc-review-1.4-screen: $(DRC_REVIEW_1G2_OUT)/release/report.json
	$(MAKE) drc-review-screen $(DRC_REVIEW_1G2) DRC_SCREEN_SEEDS=1-900 DRC_SCREEN_OPTIONS="$(DRC_REVIEW_1G2_SCREEN)"
