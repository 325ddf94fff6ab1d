BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur --deadlock-detection stuck
CC := cc
CFLAGS := -O2 -mcx16 -pthread

VERDICT := ^[[:space:]]*(No error found|[0-9]+ error\(s\) found|[0-9]+ states, |invariant .* failed|Assertion failed|.*deadlock|cover .* not hit)

CONFIGS := protocol_timeouts protocol_no_timeouts protocol_reset bank_pipeline

.SECONDARY:
.PHONY: model model-bad deps clean FORCE

# compile in parallel, then check one model at a time on $(THREADS) threads
model:
	$(MAKE) -j$(THREADS) $(CONFIGS:%=$(BUILD)/%.bin)
	$(MAKE) -j1 $(CONFIGS:%=run-%)

deps:
	apt-get update && apt-get install -y rumur

$(BUILD):
	mkdir -p $@

# configurations
$(BUILD)/protocol_timeouts.m: ote_protocol.m | $(BUILD)
	sed -e 's/^  EVICTION: true;/  EVICTION: false;/' $< > $@
	@if cmp -s $< $@; then echo "$@ is the same as $<"; rm -f $@; exit 1; fi

$(BUILD)/protocol_no_timeouts.m: ote_protocol.m | $(BUILD)
	sed -e 's/^  TIMEOUTS: true;/  TIMEOUTS: false;/' $< > $@
	@if cmp -s $< $@; then echo "$@ is the same as $<"; rm -f $@; exit 1; fi

# the covers deleted here sit in rules that a run with only one controller pulling never fires
$(BUILD)/protocol_reset.m: ote_protocol.m | $(BUILD)
	sed -e 's/^  RESET: false;/  RESET: true;/' -e 's/^  EVICTION: true;/  EVICTION: false;/' \
	  -e '/cover "epoch wraps"/d' -e '/cover "grant context takes over a fence list"/d' $< > $@
	@if cmp -s $< $@; then echo "$@ is the same as $<"; rm -f $@; exit 1; fi

$(BUILD)/bank_pipeline.m: ote_bank_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# one thread keeps the search order, and so the error found first, the same from run to run
$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	$(RUMUR) --threads 1 --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

run-%: $(BUILD)/%.bin FORCE
	@echo "$* started $$(date '+%Y-%m-%d %H:%M:%S')"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E '$(VERDICT)' $(BUILD)/$*.log | sed -e 's/^[[:space:]]*/$*: /'; \
	  if [ $$status -eq 124 ]; then echo "$*: did not finish within $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then echo "$*: FAIL"; exit 1; fi; \
	  echo "$*: PASS"

# planted faults, each of which must be found with its own message
FAULTS := drain parking early_ack release_order early_grant bypass raw_writeback write_limit \
  stale_answer early_link_ack

drain.base := protocol_no_timeouts
drain.sed := -e 's/ & !reads_of(s, context\[s\].extent)//'
drain.expect := invariant "cache lines only at the owner" failed

parking.base := protocol_no_timeouts
parking.sed := -e 's/if pull\[r\].busy & pull\[r\].extent = m.extent then/if false then/'
parking.expect := REQ at a non-owner

early_ack.base := protocol_no_timeouts
early_ack.sed := -e 's/^    context\[s\].phase := INVALIDATE;/    context[s].phase := INVALIDATE; send_response(s, ACK, context[s].extent, dir[s][context[s].extent].epoch, 0, 0, context[s].generation);/' \
  -e 's/^    send_response(s, ACK, x, dir\[s\]\[x\].epoch, 0, 0, context\[s\].generation);//'
early_ack.expect := read returned data older than a completed write

release_order.base := protocol_no_timeouts
release_order.sed := -e 's/next_op(s) < host_ops(s) & dir\[s\]\[x\].state != STABLE/next_op(s) < host_ops(s) \& dir[s][x].state != STABLE \& !(dir[s][x].state = RELEASING \& dir[s][x].owner = s)/' \
  -e 's/next_op(s) < host_ops(s) & dir\[s\]\[x\].state = STABLE & dir\[s\]\[x\].owner = s/next_op(s) < host_ops(s) \& (dir[s][x].state = STABLE | dir[s][x].state = RELEASING) \& dir[s][x].owner = s/'
release_order.expect := host writes reached the store out of order

early_grant.base := protocol_no_timeouts
early_grant.sed := -e 's/ & dir\[s\]\[context\[s\].extent\].inflight = 0//'
early_grant.expect := invariant "cache lines only at the owner" failed

bypass.base := bank_pipeline
bypass.sed := -e 's/if write_op.valid & write_op.word = op.word then/if false then/'
bypass.expect := operation missed an earlier update

raw_writeback.base := bank_pipeline
raw_writeback.sed := -e 's/^      out\[j\] := w\[j\];/      out[j] := w[j]; out[j].ecc := CLEAN; out[j].owner := 0; out[j].state := STABLE; out[j].epoch := 0; out[j].inflight := 0;/'
raw_writeback.expect := uncorrectable entry never re-encoded as valid

write_limit.base := bank_pipeline
write_limit.sed := -e 's/^  WRITE_LIMIT: 3;/  WRITE_LIMIT: 4;/'
write_limit.expect := in-flight count wrapped

stale_answer.base := protocol_reset
stale_answer.sed := -e 's/^  return awaiting_ack\[r\];/  return false;/'
stale_answer.expect := answer to a request from before rst_n taken after it

early_link_ack.base := protocol_reset
early_link_ack.sed := -e 's/^    & response_credit\[r\] > 0 & answered_all(r)$$/    \& response_credit[r] > 0/'
early_link_ack.expect := partner request at an open grant context

model-bad:
	$(MAKE) -j$(THREADS) $(FAULTS:%=$(BUILD)/fault_%.bin)
	$(MAKE) -j1 $(FAULTS:%=fault-%)

.SECONDEXPANSION:
$(BUILD)/fault_%.m: $(BUILD)/$$($$*.base).m
	sed $($*.sed) $< > $@
	@if cmp -s $< $@; then echo "fault $* was not planted"; rm -f $@; exit 1; fi

fault-%: $(BUILD)/fault_%.bin FORCE
	@timeout $(TIME_LIMIT) $< > $(BUILD)/fault_$*.log 2>&1; status=$$?; \
	  grep -E '$(VERDICT)' $(BUILD)/fault_$*.log | sed -e 's/^[[:space:]]*/fault $*: /'; \
	  if [ $$status -eq 124 ]; then echo "fault $*: did not finish within $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(BUILD)/fault_$*.log; then echo "fault $*: NOT FOUND"; exit 1; fi; \
	  echo 'fault $*: found ($($*.expect))'

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log
