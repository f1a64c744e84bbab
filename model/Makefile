BUILD := ../build/tables/model
RUMUR := rumur
CFLAGS := -O2 -mcx16 -pthread
THREADS := 4
LIMIT := 300

MODELS := checkpoint table_pipeline

# each variant brings back one removed structure and must fail
VARIANTS := checkpoint.SHARED_RESULT=true \
            checkpoint.SINGLE_WALKER=true \
            table_pipeline.ADMIT_AT_HOLD=true \
            table_pipeline.WRITE_ON_DOUBLE=true \
            table_pipeline.WRITE_DELAY=2

.PHONY: all check variants clean tools $(MODELS:%=run-%) $(VARIANTS:%=variant-%)
.SECONDARY:

all: check

check: $(MODELS:%=run-%)

variants: $(VARIANTS:%=variant-%)

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "no C compiler found"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $<

$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  sed -n '/error trace for/,/^$$/p' $(BUILD)/$*.log; echo "$*: FAIL (log in $(BUILD)/$*.log)"; exit 1; fi; \
	grep -E "cover|states, " $(BUILD)/$*.log; echo "$*: pass"

$(VARIANTS:%=variant-%): variant-%: | tools $(BUILD)
	@model=$(word 1,$(subst ., ,$*)); setting=$(word 2,$(subst ., ,$*)); \
	name=$${setting%%=*}; value=$${setting#*=}; stem=$(BUILD)/$$model.$$name; \
	sed "s/^\(  $$name : \)[a-z0-9]*;/\1$$value;/" $$model.m > $$stem.m; \
	grep -q "^  $$name : $$value;" $$stem.m || { echo "$$model: no constant $$name"; exit 1; }; \
	$(RUMUR) --threads $(THREADS) --output $$stem.c $$stem.m > /dev/null && cc $(CFLAGS) -o $$stem.verifier $$stem.c || exit 1; \
	status=0; timeout $(LIMIT) $$stem.verifier > $$stem.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$$model with $$setting: no result within $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$$model with $$setting: passed, but must fail"; exit 1; fi; \
	echo "$$model with $$setting: fails as expected, $$(sed -n '/error trace for/{n;n;p;q}' $$stem.log | sed 's/^\s*//')"

clean:
	rm -rf $(BUILD)
