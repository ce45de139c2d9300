# Murphi models

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODELS := cst_protocol cst_bank_group

# The message model ends each drain in a quiet state, so a state without a rule is a deadlock.
# The pipeline model always has a clock rule, so a cycle that changes nothing is one.
MODEL_DEADLOCK_cst_protocol := stuck
MODEL_DEADLOCK_cst_bank_group := stuttering

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)

model: model-tools
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for name in $(MODELS); do \
	  case $$name in \
	    cst_protocol) deadlock=$(MODEL_DEADLOCK_cst_protocol) ;; \
	    cst_bank_group) deadlock=$(MODEL_DEADLOCK_cst_bank_group) ;; \
	  esac; \
	  echo "model $$name: generating the verifier"; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --pack-state off \
	    --output $(MODEL_BUILD)/$$name.c model/$$name.m || { failed=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || { failed=1; continue; }; \
	  echo "model $$name: checking, at most $(MODEL_SECONDS) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | awk '{print $$1 " states"}'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "PASS model $$name ($$states, $$seconds s)"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "FAIL model $$name (stopped after $(MODEL_SECONDS) s, log $(MODEL_BUILD)/$$name.log)"; failed=1; \
	  else \
	    echo "FAIL model $$name (exit $$status, log $(MODEL_BUILD)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
