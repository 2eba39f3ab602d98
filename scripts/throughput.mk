# Solve throughput sweep

# The solve workload of the regenerated cases at 4, 5, 6 and 8 nonzeros a row, each at four seeds of
# its own, on rtl/ and on release 1.3's RTL, which is commit d0ab702's rtl/ with its two patches.
# It reads git's history, and stands outside make signoff and CI. Its figures are in
# runs/throughput_1_4.rst.
THROUGHPUT = build/throughput
THROUGHPUT_ROWS = 4 5 6 8
THROUGHPUT_SEEDS = 1 2 3 4
THROUGHPUT_RELEASE_1_3 = d0ab702

$(THROUGHPUT)/release_1_3/patched:
	@echo "== release 1.3's RTL from commit $(THROUGHPUT_RELEASE_1_3)"
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(THROUGHPUT_RELEASE_1_3) rtl eco/1_2/rtl.patch eco/1_3/rtl.patch | tar -x -C $(@D)
	patch -s -p1 -d $(@D) < $(@D)/eco/1_2/rtl.patch
	patch -s -p1 -d $(@D) < $(@D)/eco/1_3/rtl.patch
	touch $@

# Each run reads its case from tests/cases/solve6 under a folder of its own.
.PHONY: throughput
throughput: $(BENCH_TB) $(THROUGHPUT)/release_1_3/patched scripts/throughput_cases.py
	@echo "== solve throughput sweep"
	@rm -rf $(THROUGHPUT)/runs
	@for rows in $(THROUGHPUT_ROWS); do for seed in $(THROUGHPUT_SEEDS); do \
	  python3 scripts/throughput_cases.py --per-row $$rows --seed $$((1000 * seed + rows)) \
	    --out $(THROUGHPUT)/runs/$${rows}_$$seed/tests/cases > /dev/null || exit 1; \
	  for rtl in release_1_4:$(CURDIR)/rtl release_1_3:$(CURDIR)/$(THROUGHPUT)/release_1_3/rtl; do \
	    name=$${rtl%%:*}; folder=$${rtl#*:}; run=$(THROUGHPUT)/runs/$${rows}_$$seed; \
	    printf '%s\n' $(addprefix $(CURDIR)/,$(BENCH_MODELS)) $(addprefix $$folder/,$(BENCH_RUN_FILES)) \
	      $(CURDIR)/$(BENCH_TB) +test=solve6 > $$run/$$name.f; \
	    (cd $$run && $(call run_simulator,$$name.f,trsv_tile_tb,$(CURDIR)/$(BENCH_SRC)/tb)) \
	      > $(THROUGHPUT)/runs/$${name}_$${rows}_$$seed.log 2>&1; \
	    echo "$$name, $$rows a row, seed $$seed: $$(grep -h '^FIGURE solve6' $(THROUGHPUT)/runs/$${name}_$${rows}_$$seed.log)"; \
	  done; \
	done; done
	@python3 scripts/throughput_cases.py --summary $(THROUGHPUT)/runs/*.log | tee $(THROUGHPUT)/summary.txt
