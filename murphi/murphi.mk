# ============================================================================
# murphi.mk
# Murphi model of the lookahead window
# ============================================================================

MURPHI_MODEL    := murphi/window.m
MURPHI_BUILD    := build/murphi
MURPHI_THREADS  := 4
MURPHI_LIMIT    := 300
MODEL_LOOKAHEAD := 2 3

# Cover points that need three slots, left out of a run with two
MURPHI_THREE_SLOT_COVERS := map read held by a held write|probability read held by an older request|one read serves two slots|rule 2, slot word two nodes younger

.PHONY: model

# The runs follow each other so that no more than MURPHI_THREADS threads are
# busy, and every run is made even when an earlier one failed.
model:
	@status=0; \
	for slots in $(MODEL_LOOKAHEAD); do \
	  $(MAKE) --no-print-directory model-lookahead-$$slots || status=1; \
	done; \
	exit $$status

# The verifier exits 0 only when the search completed without an error, a
# deadlock or a cover point that was never reached.
model-lookahead-%:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc is not installed"; exit 1; }
	mkdir -p $(MURPHI_BUILD)/lookahead_$*
	sed 's/^\(  SLOTS *: *\)[0-9]*;/\1$*;/' $(MURPHI_MODEL) \
	  | if [ $* -lt 3 ]; then sed -E '/cover "($(MURPHI_THREE_SLOT_COVERS))"/d'; else cat; fi \
	  > $(MURPHI_BUILD)/lookahead_$*/window.m
	@grep -q '^  SLOTS *: $*;' $(MURPHI_BUILD)/lookahead_$*/window.m \
	  || { echo "model: LOOKAHEAD $* not set in the model"; exit 1; }
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuttering \
	  --output $(MURPHI_BUILD)/lookahead_$*/window.c $(MURPHI_BUILD)/lookahead_$*/window.m
	gcc -O2 -mcx16 -o $(MURPHI_BUILD)/lookahead_$*/window $(MURPHI_BUILD)/lookahead_$*/window.c -lpthread
	@log=$(MURPHI_BUILD)/lookahead_$*/window.log; status=0; \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/lookahead_$*/window > $$log 2>&1 || status=$$?; \
	sed -n '/^Progress Report/,$$p' $$log \
	  | grep -v 'thread [0-9]*: .* states explored' | grep -v '^[a-z_]*\[' | tail -n 50; \
	grep -m 1 -E 'Assertion failed|invariant .* failed|deadlock|not hit' $$log; \
	if [ $$status -eq 124 ]; then \
	  echo "model: LOOKAHEAD $* FAIL, run past $(MURPHI_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model: LOOKAHEAD $* FAIL, verifier exit status $$status (see $$log)"; exit 1; \
	elif ! grep -q 'No error found' $$log; then \
	  echo "model: LOOKAHEAD $* FAIL, no result in $$log"; exit 1; \
	fi; \
	echo "model: LOOKAHEAD $* PASS ($(MURPHI_THREADS) threads)"
