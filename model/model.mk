# Protocol models, checked with rumur (make model, not run in CI)

MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name:source:constants:expected
# constants are NAME=VALUE pairs joined by commas, or - for none.
# expected is pass, or the text (with _ for spaces) of the error the checker must report,
# which shows that the check catches the fault that the switched-off fix removes.
# The stamp hold is reached only while a header waits behind a full arriving table, and the
# issue look-ahead only with a third command, so those runs leave out the snoop to stay
# within the time limit.
MODEL_RUNS := \
  messages:messages:-:pass \
  messages_conflict:messages:WRITES=3,CONFLICT_WRITES=1:pass \
  messages_two_tiles:messages:TILES=2,WRITES=3:pass \
  pipeline:pipeline:-:pass \
  pipeline_one_loss:pipeline:LOSS_LIMIT=1:pass \
  pipeline_three_headers:pipeline:HEADER_BUDGET=3,SNOOP_BUDGET=0:pass \
  pipeline_three_commands:pipeline:COMMAND_BUDGET=3,SNOOP_BUDGET=0:pass \
  messages_no_replay:messages:FIX_REPLAY=false:version_reused_for_other_data \
  messages_no_drain:messages:WRITES=3,CONFLICT_WRITES=1,FIX_DRAIN=false:metadata_and_sectors_delivered_apart \
  messages_no_ack_order:messages:FIX_ACK_ORDER=false:ownership_error_without_a_conflicting_write \
  messages_no_session:messages:FIX_SESSION=false:sector_credits_returned_beyond_the_slots \
  messages_no_youngest:messages:FIX_YOUNGEST=false:version_reused_for_other_data \
  messages_no_stale_clear:messages:FIX_STALE_CLEAR=false:older_data_delivered_over_newer \
  messages_no_heard_answer:messages:FIX_HEARD_ANSWER=false:every_state_can_reach_quiescence \
  messages_no_acks_first:messages:FIX_ACKS_FIRST=false:ownership_error_without_a_conflicting_write \
  pipeline_no_bypass:pipeline:FIX_BYPASS=false:version_repeated \
  pipeline_no_replay:pipeline:FIX_REPLAY=false:version_repeated \
  pipeline_no_queue_snoop:pipeline:FIX_QUEUE_SNOOP=false:snoop_lost \
  pipeline_no_youngest:pipeline:FIX_YOUNGEST=false:reference_differs_from_the_youngest_live_entry \
  pipeline_no_stamp_hold:pipeline:FIX_STAMP_HOLD=false,HEADER_BUDGET=3,SNOOP_BUDGET=0:ownership_check_disagrees \
  pipeline_no_acked_mask:pipeline:FIX_ACKED_MASK=false:ownership_check_disagrees \
  pipeline_no_serial_retire:pipeline:FIX_SERIAL_RETIRE=false:outgoing_entry_retired_before_its_acknowledgement

.PHONY: model
model: model/messages.m model/pipeline.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@rm -rf $(MODEL_BUILD) && mkdir -p $(MODEL_BUILD)
	@for run in $(MODEL_RUNS); do \
	  set -- $$(echo "$$run" | tr ':' ' '); \
	  cp model/$$2.m $(MODEL_BUILD)/$$1.m; \
	  for setting in $$(echo "$$3" | tr ',' ' '); do \
	    [ "$$setting" = "-" ] && continue; \
	    key=$${setting%%=*}; \
	    grep -q "^  $$key: " $(MODEL_BUILD)/$$1.m || { echo "model: $$1 has no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $${setting#*=};/" $(MODEL_BUILD)/$$1.m; \
	  done; \
	  threads=$(MODEL_THREADS); [ "$$4" = pass ] || threads=1; \
	  rumur --deadlock-detection off --threads $$threads --output $(MODEL_BUILD)/$$1.c $(MODEL_BUILD)/$$1.m \
	    > $(MODEL_BUILD)/$$1.log 2>&1 || { echo "model: rumur rejected $$1"; exit 1; }; \
	done
	@# the generated checkers take about 30 s each to compile, so compile four at a time
	@ls $(MODEL_BUILD)/*.c | xargs -P $(MODEL_THREADS) -I{} sh -c 'cc $(MODEL_CFLAGS) -o $${1%.c} $$1 -lpthread || echo "model: $$1 did not compile"' sh {} \
	  | tee $(MODEL_BUILD)/compile.log
	@passed=0; failed=0; \
	for run in $(MODEL_RUNS); do \
	  set -- $$(echo "$$run" | tr ':' ' '); \
	  name=$$1; expected=$$(echo "$$4" | tr '_' ' '); log=$(MODEL_BUILD)/$$name.log; result=ok; \
	  if [ ! -x $(MODEL_BUILD)/$$name ]; then \
	    result="no checker"; \
	  else \
	    start=$$(date +%s); \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 124 ]; then \
	      result="timed out after $(MODEL_TIMEOUT) s"; \
	    elif [ "$$expected" = pass ]; then \
	      { [ $$status -eq 0 ] && grep -q "No error found" $$log; } || result="error found"; \
	    else \
	      { grep -q "error(s) found" $$log && grep -qF "$$expected" $$log; } || result="expected error not reported"; \
	    fi; \
	  fi; \
	  explored=$$(grep -o "[0-9]* states, [0-9]* rules fired" $$log | tail -1); \
	  if [ "$$result" = ok ]; then \
	    passed=$$((passed + 1)); printf "PASS %-26s %s, %s s\n" $$name "$$explored" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf "FAIL %-26s %s (%s)\n" $$name "$$result" "$$log"; \
	  fi; \
	done; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
