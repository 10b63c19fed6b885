# Murphi models of the reservation protocol and the tile pipeline

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_RUMUR := rumur
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 6291456

# Shell function: generate, compile and run one variant of a model.
# Arguments: run name, model, sed script that sets its constants.
# A time-out, a crash or a missing summary line counts as a failure.
define MODEL_CHECK
check() { \
  sed "$$3" $(MODEL_SOURCE)/$$2.m > $(MODEL_BUILD)/$$1.m && \
  $(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$1.c $(MODEL_BUILD)/$$1.m && \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$1 $(MODEL_BUILD)/$$1.c -lpthread || return 2; \
  start=$$(date +%s); \
  ( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$1 ) > $(MODEL_BUILD)/$$1.log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  summary=$$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$1.log | tail -1 | sed 's/^[[:space:]]*//'); \
  if [ $$status = 124 ]; then echo "$$1: ran past $(MODEL_SECONDS) s"; return 2; fi; \
  if [ $$status = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$1.log; then \
    echo "$$1: no error, $$summary, $$seconds s wall"; return 0; \
  fi; \
  if [ -z "$$summary" ]; then echo "$$1: crashed, status $$status"; return 2; fi; \
  echo "$$1: error found, $$summary, $$seconds s wall"; \
  grep -m1 -E 'failed|violated|Assertion' $(MODEL_BUILD)/$$1.log | sed 's/^[[:space:]]*/    /'; \
  return 1; \
}; \
expect() { \
  check "$$1" "$$2" "$$3"; \
  if [ $$? = 1 ] && grep -qF "$$4" $(MODEL_BUILD)/$$1.log; then echo "    caught as expected"; \
  else echo "$$1: NOT CAUGHT as '$$4'"; failed=1; fi; \
}
endef

SIDE_INGRESS := s/^  SIDE: 1;/  SIDE: 1;/
SIDE_EGRESS := s/^  SIDE: 1;/  SIDE: 2;/

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(MODEL_RUMUR) >/dev/null 2>&1 || \
	  { echo "model: $(MODEL_RUMUR) not found, install the rumur package"; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

model: model-tool
	@$(MODEL_CHECK); failed=0; \
	check reservation reservation '' || failed=1; \
	check tile_ingress tile_pipeline '$(SIDE_INGRESS)' || failed=1; \
	check tile_egress tile_pipeline '$(SIDE_EGRESS)' || failed=1; \
	exit $$failed

# Every deliberate fault must be caught, with its own message
model-faults: model-tool
	@$(MODEL_CHECK); failed=0; \
	expect fault_reservation_min_free reservation \
	  's/^  LANE_READY_MIN_FREE: 2;/  LANE_READY_MIN_FREE: 1;/' \
	  'a granted copy always finds room'; \
	expect fault_reservation_keep_acknowledged reservation \
	  's/^  FAULT_KEEP_ACKNOWLEDGED: 0;/  FAULT_KEEP_ACKNOWLEDGED: 1;/' \
	  'destination acknowledged twice'; \
	expect fault_reservation_any_head reservation \
	  's/^  FAULT_ANY_HEAD: 0;/  FAULT_ANY_HEAD: 1;/;s/^  QUEUE_CELLS: 2;/  QUEUE_CELLS: 3;/' \
	  'cells of one input overtake at an output'; \
	expect fault_reservation_payload_of_head reservation \
	  's/^  FAULT_PAYLOAD_OF_HEAD: 0;/  FAULT_PAYLOAD_OF_HEAD: 1;/' \
	  'copy that was not reserved, or delivered twice'; \
	expect fault_reservation_keep_settings reservation \
	  's/^  FAULT_KEEP_SETTINGS: 0;/  FAULT_KEEP_SETTINGS: 1;/' \
	  'copy that was not reserved, or delivered twice'; \
	expect fault_reservation_no_acknowledge reservation \
	  's/^  FAULT_NO_ACK_WHEN_BLOCKED: 0;/  FAULT_NO_ACK_WHEN_BLOCKED: 1;/' \
	  'every queued cell can leave'; \
	expect fault_tile_min_free tile_pipeline \
	  '$(SIDE_EGRESS);s/^  LANE_READY_MIN_FREE: 2;/  LANE_READY_MIN_FREE: 1;/' \
	  'granted copy found no room'; \
	expect fault_tile_read_ahead tile_pipeline \
	  '$(SIDE_EGRESS);s/^  READ_AHEAD_WAITS_FOR_WRITE: 1;/  READ_AHEAD_WAITS_FOR_WRITE: 0;/' \
	  'egress buffer reads a word before it is written'; \
	expect fault_tile_egress_any_bank tile_pipeline \
	  '$(SIDE_EGRESS);s/^  FAULT_EGRESS_ANY_BANK: 0;/  FAULT_EGRESS_ANY_BANK: 1;/' \
	  'cells leave egress out of order'; \
	expect fault_tile_prefetch_bypass tile_pipeline \
	  's/^  FAULT_NO_PREFETCH_BYPASS: 0;/  FAULT_NO_PREFETCH_BYPASS: 1;/' \
	  'cell reached the head with stale group fields'; \
	expect fault_tile_free_at_empty_mask tile_pipeline \
	  's/^  FAULT_FREE_AT_EMPTY_MASK: 0;/  FAULT_FREE_AT_EMPTY_MASK: 1;/' \
	  'payload read from an overwritten entry'; \
	expect fault_tile_keep_acknowledged tile_pipeline \
	  's/^  FAULT_KEEP_ACKNOWLEDGED: 0;/  FAULT_KEEP_ACKNOWLEDGED: 1;/' \
	  'tag never carries an acknowledged destination'; \
	exit $$failed
