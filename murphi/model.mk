# Murphi models of the MRIF path and the lookup pipeline, run outside CI

MODEL_DIR := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# The MRIF model checks progress with liveness properties, so its final
# states may be quiet. The lookup model uses the stuttering deadlock check.
MODEL_FLAGS_mrif := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_FLAGS_lookup := --threads $(MODEL_THREADS)

# Planted faults: name, model, sed expression, message the verifier must give
FAULT_notice_early := mrif|s/    tracker\[e\]\.phase = ACKED & port/    (tracker[e].phase = ACKED | tracker[e].phase = REQUEST) \& port/|notice issued before its bitmap update
FAULT_absorb_older := mrif|s/ & e = tail\[m\] then/ then/|atomic OR issued ahead of an older MSI to the same MRIF
FAULT_short_quiet := mrif|s/  port = PORT_QUIET & (forall e: Entry do stale_tag\[e\] = STALE_NONE end)/  port = PORT_QUIET/|response to a request from before the core reset accepted
FAULT_early_ack := mrif|s/  software = SW_PENDING & !OlderOutstanding()/  software = SW_PENDING/|invalidated PTE
FAULT_hit_passes_miss := lookup|s/ | DeviceWaiting(device\[h\], h) then/ then/|header leaves ahead of an older header of its device
FAULT_stale_fill := lookup|s/install := !walks\[pipe\[1\]\.walk\]\.stale;/install := true;/|header leaves with stale context
FAULT_result_needs_slot := lookup|s/  if !granted & result_held then/  if !granted \& result_held \& context_reserved < CONTEXT_SLOTS then/|deadlock
FAULT_replay_passes_behind := lookup|s/(where\[k\] = IN_PIPE & replaying\[k\])/(where[k] = IN_PIPE \& replaying[k] \& !replaying[h])/|header leaves ahead of an older header of its device
MODEL_FAULTS := notice_early absorb_older short_quiet early_ack hit_passes_miss stale_fill result_needs_slot replay_passes_behind

.PHONY: model model-faults

model:
	for name in mrif lookup; do \
	  mkdir -p $(MODEL_DIR) && \
	  rumur $$( [ $$name = mrif ] && echo '$(MODEL_FLAGS_mrif)' || echo '$(MODEL_FLAGS_lookup)' ) \
	    --output $(MODEL_DIR)/$$name.c murphi/$$name.m && \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -A2 '^State Space Explored' $(MODEL_DIR)/$$name.log | tail -1; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "MODEL $$name FAIL (exit $$rc after $$seconds s, see $(MODEL_DIR)/$$name.log)"; exit 1; \
	  fi; \
	  echo "MODEL $$name PASS in $$seconds s"; \
	done

# Each faulty model must be rejected with its own message
model-faults:
	mkdir -p $(MODEL_DIR)/faults
	$(foreach f,$(MODEL_FAULTS),$(call check_fault,$(f)))
	@echo "MODEL FAULTS PASS: every planted fault was reported"

define check_fault
	@spec='$(FAULT_$(1))'; \
	model=$${spec%%|*}; rest=$${spec#*|}; expression=$${rest%|*}; message=$${rest##*|}; \
	bad=$(MODEL_DIR)/faults/$(1); \
	sed -e "$$expression" murphi/$$model.m > $$bad.m; \
	if cmp -s murphi/$$model.m $$bad.m; then echo "FAULT $(1): the plant did not apply"; exit 1; fi; \
	rumur $$( [ $$model = mrif ] && echo '$(MODEL_FLAGS_mrif)' || echo '$(MODEL_FLAGS_lookup)' ) --output $$bad.c $$bad.m \
	  && $(CC) $(MODEL_CFLAGS) -o $$bad $$bad.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $$bad > $$bad.log 2>&1; rc=$$?; \
	if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -qi "$$message" $$bad.log; then \
	  echo "FAULT $(1) on $$model NOT REPORTED (exit $$rc, see $$bad.log)"; exit 1; \
	fi; \
	echo "FAULT $(1) on $$model reported: $$(grep -i -m1 "$$message" $$bad.log | sed 's/^[[:space:]]*//')"

endef
