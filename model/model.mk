# Reference model and test cases

MODEL_BUILD := build/model
MODEL_PYTHON := PYTHONPYCACHEPREFIX=$(MODEL_BUILD)/pycache python3

.PHONY: model-test cases cases-check

model-test:
	$(MODEL_PYTHON) -m pytest -v -p no:cacheprovider --junitxml=$(MODEL_BUILD)/pytest.xml model/

cases:
	$(MODEL_PYTHON) -m model.gen --out tests/cases

# Fail when the committed cases differ from what the model gives now
cases-check:
	$(MODEL_PYTHON) -m model.gen --check --out tests/cases
