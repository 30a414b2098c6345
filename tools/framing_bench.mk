# =============================================================================
# framing_bench.mk    Framing cases on the frozen and patched RTL (Poppy)
# =============================================================================

# The framing run of the testbench must fail on the frozen RTL, which has no
# check, and pass on the patched copy. Both run in Poppy with the kit's
# models, four-state and from X.
FRAMING_BENCH   := $(FRAMING_BUILD)/bench
FRAMING_SECONDS ?= 900
TB_SOURCES      := $(shell sed -n 's|^\(tb/.*\.sv\)$$|\1|p' tb/scu_tb.f)

.PHONY: framing-bench framing-bench-frozen

# bench_list NAME PKG OTHERS: source list of one RTL copy
define framing_bench_list
$(FRAMING_BENCH)/$(1).f: tb/scu_tb.f tb/models/scu_models.f $(2) $(3) $(TB_SOURCES)
	mkdir -p $$(dir $$@)
	{ echo $(2); printf '%s\n' $(filter-out $(2),$(3)); \
	  grep -v '^//' tb/models/scu_models.f | sed 's|\$$$$PDK_ROOT|$(PDK_ROOT)|'; \
	  grep -v '^//' tb/scu_tb.f; } > $$@
endef

$(eval $(call framing_bench_list,frozen,rtl/scu_pkg.sv,$(RTL_FILES)))
$(eval $(call framing_bench_list,patched,$(FRAMING_RTL)/scu_pkg.sv,$(FRAMING_FILES)))

# Cases that must each report an error on the frozen RTL
FRAMING_FROZEN_CASES := 'lost beat' 'first line after CLEAR, link out of step' \
    'last flag on the third beat' 'no last flag on the fourth beat' 'extra beat' \
    'missing last flag after rst_core_n in mid-line' 'fifty lines after a lost beat' \
    'framing error behind a logged filter error' 'framing: framing error at cycle'

framing-bench-frozen: $(FRAMING_BENCH)/frozen.f
	! timeout --kill-after=10 $(FRAMING_SECONDS) poppy sim --threads 4 --build-threads 4 -f $< \
	    --top scu_tb +test=framing +max_errors=1000 > $(FRAMING_BENCH)/frozen.log 2>&1
	grep -q '^BENCH FAIL' $(FRAMING_BENCH)/frozen.log
	for c in $(FRAMING_FROZEN_CASES); do \
	    n=$$(grep -c " ERROR cycle [0-9]*: $$c" $(FRAMING_BENCH)/frozen.log); \
	    echo "framing-bench-frozen: $$n errors in '$$c'"; [ $$n -gt 0 ] || exit 1; done
	@echo "framing-bench-frozen: the framing run fails on the frozen RTL, as it must"

framing-bench: $(FRAMING_BENCH)/patched.f
	timeout --kill-after=10 $(FRAMING_SECONDS) poppy sim --threads 4 --build-threads 4 -f $< \
	    --top scu_tb +test=framing > $(FRAMING_BENCH)/patched.log 2>&1 \
	    || { tail -20 $(FRAMING_BENCH)/patched.log; exit 1; }
	grep -q '^BENCH PASS' $(FRAMING_BENCH)/patched.log
	grep 'a reserved opcode reaches PROTO_COUNT' $(FRAMING_BENCH)/patched.log
	@echo "framing-bench: the framing run passes on the patched RTL"

# Mutants on the patch's own lines, each run through the framing case
FRAMING_MUTANT_JOBS ?= 4

.PHONY: framing-mutants

framing-mutants: $(FRAMING_BENCH)/patched.f scripts/patch_mutants.py eco/framing_mutants.txt
	python3 scripts/patch_mutants.py --patch eco/framing.patch --table eco/framing_mutants.txt \
	    --rtl $(FRAMING_RTL) --list $< --out $(FRAMING_BUILD)/mutants --jobs $(FRAMING_MUTANT_JOBS) \
	    --seconds $(FRAMING_SECONDS) \
	    --command 'poppy sim --threads 2 --build-threads 2 -f {list} --top scu_tb +test=framing'

# The mutant check on a table holding one mutant that changes no output (the
# last flag register's reset value) must report it as a survivor and fail
.PHONY: framing-mutants-selftest

framing-mutants-selftest: $(FRAMING_BENCH)/patched.f scripts/patch_mutants.py
	mkdir -p $(FRAMING_BUILD)/mutants_bad
	printf '%s\n' "1 | scu_mem_link.sv |       rd_last_q  <= 1'b0;\n      rd_valid_q <= 1'b0; |       rd_last_q  <= 1'b1;\n      rd_valid_q <= 1'b0; | link: last flag register reset value inverted" \
	    > $(FRAMING_BUILD)/mutants_bad/table.txt
	! python3 scripts/patch_mutants.py --patch eco/framing.patch --table $(FRAMING_BUILD)/mutants_bad/table.txt \
	    --rtl $(FRAMING_RTL) --list $< --out $(FRAMING_BUILD)/mutants_bad/runs --jobs 1 \
	    --seconds $(FRAMING_SECONDS) \
	    --command 'poppy sim --threads 2 --build-threads 2 -f {list} --top scu_tb +test=framing' \
	    > $(FRAMING_BUILD)/mutants_bad/check.log
	cat $(FRAMING_BUILD)/mutants_bad/check.log
	grep -q 'SURVIVED' $(FRAMING_BUILD)/mutants_bad/check.log
	@echo "framing-mutants-selftest: the survivor is reported and the check fails"

# The bench list of release 1.1 (design.json) on the frozen RTL, each run in
# the simulator, so that the testbench's changes are seen to keep release
# 1.1 passing without a second build of the sign-off bench
.PHONY: frozen-bench

frozen-bench: $(FRAMING_BENCH)/frozen.f design.json
	mkdir -p $(FRAMING_BENCH)/frozen_runs
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	    > $(FRAMING_BENCH)/frozen_runs/list.txt
	test $$(wc -l < $(FRAMING_BENCH)/frozen_runs/list.txt) -ge 12
	n=0; while read -r args; do n=$$((n + 1)); \
	    timeout --kill-after=10 $(FRAMING_SECONDS) poppy sim --threads 2 --build-threads 4 -f $< \
	        --top scu_tb $$args > $(FRAMING_BENCH)/frozen_runs/run$$n.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(FRAMING_BENCH)/frozen_runs/run$$n.log; then \
	        echo "frozen-bench: $$args failed"; tail -5 $(FRAMING_BENCH)/frozen_runs/run$$n.log; exit 1; fi; \
	    echo "frozen-bench: $$args passed"; done < $(FRAMING_BENCH)/frozen_runs/list.txt
