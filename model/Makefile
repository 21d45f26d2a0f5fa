RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
RUMURFLAGS ?= --deadlock-detection stuck --threads 4
BUILD ?= ../build/murphi

CROWDED := LAYOUT=1 TABLE=4 SETS=15 MAX_SLICES=6
WIDE := LAYOUT=2 COLS=5 MBS=15 EDGES=30 PICTURES=1 SETS=6 MAX_SLICES=6
ROWS := LAYOUT=3 MBS=16 EDGES=32 SETS=12
FIRST_ISSUE := UNOPENED_WAITS=false PORT_DROPS_DUPLICATES=false MACROBLOCK_ORDER=true

# checks of the specification
sets_MODEL := sch_sets.m
sets_SET :=
sets_stray_MODEL := sch_sets.m
sets_stray_SET := STRAY=true
sets_crowded_MODEL := sch_sets.m
sets_crowded_SET := $(CROWDED)
sets_wide_MODEL := sch_sets.m
sets_wide_SET := $(WIDE)
sets_rows_MODEL := sch_sets.m
sets_rows_SET := $(ROWS)
bank_MODEL := sch_bank.m
bank_SET :=
bank_stall_MODEL := sch_bank.m
bank_stall_SET := PF_STALL=true
bank_short_MODEL := sch_bank.m
bank_short_SET := TRANSPORT_STAGE=false
bank_short_stall_MODEL := sch_bank.m
bank_short_stall_SET := TRANSPORT_STAGE=false PF_STALL=true

CHECKS := sets sets_stray sets_crowded sets_wide sets_rows bank bank_stall \
          bank_short bank_short_stall

# the rules of the interface's first issue, kept to replay its counterexamples
first_stray_MODEL := sch_sets.m
first_stray_SET := $(FIRST_ISSUE) STRAY=true
first_crowded_MODEL := sch_sets.m
first_crowded_SET := $(FIRST_ISSUE) $(CROWDED)

FIRST := first_stray first_crowded

# the earlier record order, in which a kind 1 record waits only for the kind 0
# record of its own macroblock
early_rows_MODEL := sch_sets.m
early_rows_SET := $(ROWS) KIND1_EARLY=true

EARLY := early_rows

# One thread gives the same shortest trace on every run.
$(FIRST:%=$(BUILD)/%.c) $(EARLY:%=$(BUILD)/%.c): RUMURFLAGS += --threads 1

# broken variants, each of which must fail with its own message
probe_blind_MODEL := sch_bank.m
probe_blind_SET := PROBE_CHECKS_SLOT_STAGE=false
probe_blind_EXPECT := without a free queue entry|granted without a credit
probe_blind_short_MODEL := sch_bank.m
probe_blind_short_SET := TRANSPORT_STAGE=false PROBE_CHECKS_SLOT_STAGE=false
probe_blind_short_EXPECT := without a free queue entry|granted without a credit
no_plane_hold_MODEL := sch_sets.m
no_plane_hold_SET := PLANE_HOLD=false
no_plane_hold_EXPECT := no error bit but a dropped duplicate
wide_table4_MODEL := sch_sets.m
wide_table4_SET := $(WIDE) TABLE=4
wide_table4_EXPECT := deadlock
early_rows_EXPECT := no error bit but a dropped duplicate

BROKEN := probe_blind probe_blind_short no_plane_hold wide_table4 early_rows

.PHONY: model first-issue early-kind1 broken clean
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.bin

model: $(CHECKS:%=$(BUILD)/%.log)
	@for c in $(CHECKS); do \
	  printf '%-20s %s, %s\n' $$c "$$(grep -E '^\s+[0-9]+ states, ' $(BUILD)/$$c.log | tr -d '\t')" \
	    "$$(grep '^wall time' $(BUILD)/$$c.log)"; \
	done

first-issue: $(FIRST:%=$(BUILD)/%.log)

early-kind1: $(EARLY:%=$(BUILD)/%.log)

broken: $(BROKEN:%=$(BUILD)/%.broken)

$(BUILD):
	mkdir -p $@

# Constants are overridden line by line, and an override that matches no
# line stops the build. Every output is written under a name of its own
# process and then moved, because the top-level build may run these checks
# at the same time as a developer.
$(BUILD)/%.m: $$($$*_MODEL) Makefile | $(BUILD)
	out=$@.$$$$.tmp; cp $< $$out; \
	for o in $($*_SET); do \
	  name=$${o%%=*}; value=$${o#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $$out; \
	  grep -q "^  $$name: $$value;" $$out || { echo "no constant $$name"; rm -f $$out; exit 1; }; \
	done; \
	mv $$out $@

$(BUILD)/%.c: $(BUILD)/%.m
	out=$@.$$$$.tmp; $(RUMUR) $(RUMURFLAGS) --output $$out $< && mv $$out $@

$(BUILD)/%.bin: $(BUILD)/%.c
	out=$@.$$$$.tmp; $(CC) $(CFLAGS) -o $$out $< -lpthread && mv $$out $@

$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "checking $*"
	@start=$$(date +%s); out=$@.$$$$.tmp; \
	if $< > $$out 2>&1; then \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $$out; mv $$out $@; \
	else \
	  mv $$out $(BUILD)/$*.failed; \
	  grep -m1 -A2 'error trace for\|violated' $(BUILD)/$*.failed; \
	  echo "$*: error found, trace in $(BUILD)/$*.failed"; exit 1; \
	fi

$(BUILD)/%.broken: $(BUILD)/%.bin
	@echo "checking that $* fails"
	@out=$@.$$$$.tmp; \
	if $< > $$out 2>&1; then \
	  echo "$*: no error found"; rm -f $$out; exit 1; \
	elif grep -Eq '$($*_EXPECT)' $$out; then \
	  mv $$out $@; \
	else \
	  echo "$*: failed without '$($*_EXPECT)'"; rm -f $$out; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
