MODEL_PYTHON ?= python3

.PHONY: model model_checks model_faults model_schedule model_vectors

model: model_checks model_faults model_schedule model_vectors

model_checks:
	$(MODEL_PYTHON) model/pdec_checks.py

model_faults:
	$(MODEL_PYTHON) model/pdec_checks.py --prove-faults

model_schedule:
	$(MODEL_PYTHON) model/pdec_schedule.py

model_vectors:
	$(MODEL_PYTHON) model/gen_vectors.py --out tests/cases
