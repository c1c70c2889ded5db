# Murphi models of the link protocol and the scheduler, checked with rumur.
# Each run is a model file, a deadlock mode, the expected verdict and the
# constants it overrides. A run expected to fail is a control that shows the
# check catching a broken rule.

MODEL_SRC := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

# the interface's reset handshake, rate hold and reset width rules
MODEL_LINK_RULES := HANDSHAKE=1 RATE_HOLD=1 RESET_WIDTH=1

MODEL_RUNS :=
MODEL_RUNS += link_rx_resets link_tx_resets link_rx_rates link_tx_rates link_rx_mixed link_tx_mixed
MODEL_RUNS += link_both_rates link_both_reset
MODEL_RUNS += link_no_reset_handshake link_no_rate_hold link_no_reset_width
MODEL_RUNS += link_no_reset_edges link_reset_edges link_no_rate_quiet
MODEL_RUNS += ring ring_no_pool_check
MODEL_RUNS += sched sched_full_table
MODEL_RUNS += sched_no_gather_order sched_no_p6_reader sched_no_pool_order sched_table_fills

# link, with every rule of the interface
model_link_rx_resets := link.m stuck pass $(MODEL_LINK_RULES) TX_TRAFFIC=0 RATES=0
model_link_tx_resets := link.m stuck pass $(MODEL_LINK_RULES) RX_TRAFFIC=0 RATES=0
model_link_rx_rates := link.m stuck pass $(MODEL_LINK_RULES) TX_TRAFFIC=0 RESETS=0
model_link_tx_rates := link.m stuck pass $(MODEL_LINK_RULES) RX_TRAFFIC=0 RESETS=0
model_link_rx_mixed := link.m stuck pass $(MODEL_LINK_RULES) TX_TRAFFIC=0 RESETS=1 RATES=1
model_link_tx_mixed := link.m stuck pass $(MODEL_LINK_RULES) RX_TRAFFIC=0 RESETS=1 RATES=1
model_link_both_rates := link.m stuck pass $(MODEL_LINK_RULES) RESETS=0
model_link_both_reset := link.m stuck pass $(MODEL_LINK_RULES) RESETS=1 RATES=0

# link, one rule of the interface taken out
model_link_no_reset_handshake := link.m stuck fail RATE_HOLD=1 RESET_WIDTH=1 RATES=0
model_link_no_rate_hold := link.m stuck fail HANDSHAKE=1 RESET_WIDTH=1 RX_TRAFFIC=0 RESETS=0
model_link_no_reset_width := link.m stuck fail HANDSHAKE=1 RATE_HOLD=1 TX_TRAFFIC=0 RESETS=1 RATES=1

# link, a stated rule taken out
model_link_reset_edges := link.m stuck pass HANDSHAKE=1 TX_TRAFFIC=0 RATES=0
model_link_no_reset_edges := link.m stuck fail HANDSHAKE=1 TX_TRAFFIC=0 RATES=0 RESET_EDGES=0
model_link_no_rate_quiet := link.m stuck fail $(MODEL_LINK_RULES) RESETS=0 RATE_QUIET=0

model_ring := ring.m stuck pass
model_ring_no_pool_check := ring.m stuck fail POOL_CHECK=0

# scheduler with eight slots. The nine-chunk runs fill the table and reuse a
# slot, with one word a chunk and no MIDDLE entries to stay within the limit.
model_sched := sched.m stuttering pass
model_sched_full_table := sched.m stuttering pass N=9 W=1 MIDDLE_ENTRIES=0
model_sched_no_gather_order := sched.m stuttering fail GATHER_ORDER=0
model_sched_no_p6_reader := sched.m stuttering fail P6_READER=0
model_sched_no_pool_order := sched.m stuttering fail POOL_ORDER=0
model_sched_table_fills := sched.m stuttering fail N=9 W=1 MIDDLE_ENTRIES=0 NEVER_FULL=1

# one run: generate, compile, check the verdict against the expected one
define model_run
name=$(1); file=$(word 1,$(2)); mode=$(word 2,$(2)); expect=$(word 3,$(2)); \
sed -e '' $(foreach kv,$(wordlist 4,99,$(2)),-e 's/^\( *$(word 1,$(subst =, ,$(kv))):\) *[0-9]*;/\1 $(word 2,$(subst =, ,$(kv)));/') \
  $(MODEL_SRC)/$$file > $(MODEL_BUILD)/$$name.m || exit 1; \
for kv in $(wordlist 4,99,$(2)); do \
  grep -q "^ *$${kv%%=*}: *$${kv#*=};" $(MODEL_BUILD)/$$name.m || { echo "model: $$name sets no constant $$kv"; exit 1; }; \
done; \
rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$mode --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
start=$$(date +%s); \
timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$$name.log | tail -n 1); \
if [ $$code -eq 124 ]; then verdict=timeout; \
elif [ $$code -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$name.log; then verdict=pass; \
elif grep -q "error(s) found" $(MODEL_BUILD)/$$name.log; then verdict=fail; \
else verdict=crash; fi; \
reason=$$(grep -h -m 1 "Assertion failed\|[Ii]nvariant\|violated\|deadlock" $(MODEL_BUILD)/$$name.log | sed 's/.*[0-9]: //;s/^[[:space:]]*//'); \
printf '%-28s expect %-4s got %-7s %10s states %4s s  %s\n' $$name $$expect $$verdict "$$states" $$seconds "$$reason"; \
[ $$verdict = $$expect ]
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	$(foreach run,$(MODEL_RUNS),( $(call model_run,$(run),$(model_$(run))) ) || failed=$$((failed + 1));) \
	echo "model: $$failed of $(words $(MODEL_RUNS)) runs did not give the expected verdict"; \
	[ $$failed -eq 0 ]
