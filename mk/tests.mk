# Test targets

.PHONY: formal-mutants

# Prove the surviving mutants that are equivalent under the stated input rules
formal-mutants:
	bash tests/formal/run.sh crossbar
	bash tests/formal/run.sh link
