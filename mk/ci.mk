# What CI runs: lint, the documents, every unit test, the model, the top-level
# cases, synthesis and packing of the whole design, and the planted faults
UNIT_TESTS := test-model test-pins test-reset test-fp32 test-lane test-link test-sweep test-sweep-eval test-resolve \
  test-writer test-hyperram test-video test-host test-sched test-flowcheck

.PHONY: test ci units mutants docs

units: $(UNIT_TESTS)

test: units test-top

mutants:
	python3 flow/mutate.py run --jobs 3

docs:
	python3 flow/check_docs.py doc/*.rst runs/*.rst model/README.rst model/murphi/README.rst

# Every part runs side by side, packing as soon as synthesis is done, so the
# top-level cases, the longest part, start at once and the whole run stays
# near 20 minutes.
ci:
	$(MAKE) lint docs units test-top synth pack mutants
