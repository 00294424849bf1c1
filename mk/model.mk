# Reference model and bench vectors

MODEL_BUILD := build/model

.PHONY: cases cases-check model-test

cases:
	python3 model/make_cases.py tests/cases

# Regenerates into the build area and compares, so a stale or hand-edited vector file fails
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	python3 model/make_cases.py $(MODEL_BUILD)/cases
	for file in $(MODEL_BUILD)/cases/*.hex; do \
	  cmp tests/cases/$${file##*/} $$file || { echo "tests/cases/$${file##*/} differs from the model, run make cases"; exit 1; }; \
	done

model-test: cases-check
	python3 model/test_model.py
