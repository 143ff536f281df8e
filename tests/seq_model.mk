# Sequence-number pairing study of the reference model

SEQ_MODEL_BUILD := build/model_seq

.PHONY: model-seq model-seq-bad

# Release 1.3's alignment rule against one corrupted sequence number, with release 1.2 alongside
model-seq:
	python3 model/run_model.py --study sequence --out $(SEQ_MODEL_BUILD)

# The same study with release 1.2's rule under check must fail its guarantee checks
model-seq-bad:
	@mkdir -p $(SEQ_MODEL_BUILD)/bad
	@python3 model/run_model.py --study sequence --release 1.2 --out $(SEQ_MODEL_BUILD)/bad \
	  > $(SEQ_MODEL_BUILD)/bad/study.log 2>&1; status=$$?; \
	  grep -E '^CHECK' $(SEQ_MODEL_BUILD)/bad/study.log; \
	  if [ $$status -eq 0 ]; then echo "model-seq-bad: FAIL, the study passed release 1.2"; exit 1; fi; \
	  if ! grep -q '^CHECK release 1.2 gives no wrong symbol and no deskew_overflow in the seven patterns: FAIL' \
	    $(SEQ_MODEL_BUILD)/bad/study.log || ! grep -q '^CHECK release 1.2: no wrong symbol.*: FAIL' \
	    $(SEQ_MODEL_BUILD)/bad/study.log; then \
	    echo "model-seq-bad: FAIL, the study did not refuse release 1.2 for wrong symbols or deskew_overflow"; exit 1; fi; \
	  echo "model-seq-bad: PASS, the study refused release 1.2"
