# ============================================================================
# murphi.mk
# Murphi model of the lookahead window
# ============================================================================

MURPHI_MODEL   := murphi/window.m
MURPHI_BUILD   := build/murphi
MURPHI_THREADS := 2
MURPHI_LIMIT   := 300

.PHONY: model

# The verifier exits 0 only when the search completed without an error, a
# deadlock or a cover point that was never reached.
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc is not installed"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --deadlock-detection stuttering \
	  --output $(MURPHI_BUILD)/window.c $(MURPHI_MODEL)
	gcc -O2 -mcx16 -o $(MURPHI_BUILD)/window $(MURPHI_BUILD)/window.c -lpthread
	@status=0; \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/window > $(MURPHI_BUILD)/window.log 2>&1 || status=$$?; \
	sed -n '/^Progress Report/,$$p' $(MURPHI_BUILD)/window.log \
	  | grep -v 'thread [0-9]*: .* states explored' | grep -v '^[a-z_]*\[' | tail -n 40; \
	grep -m 1 -E 'Assertion failed|invariant .* failed|deadlock|not hit' $(MURPHI_BUILD)/window.log; \
	if [ $$status -eq 124 ]; then \
	  echo "model: FAIL, run past $(MURPHI_LIMIT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model: FAIL, verifier exit status $$status (see $(MURPHI_BUILD)/window.log)"; exit 1; \
	elif ! grep -q 'No error found' $(MURPHI_BUILD)/window.log; then \
	  echo "model: FAIL, no result in $(MURPHI_BUILD)/window.log"; exit 1; \
	fi; \
	echo "model: PASS"
