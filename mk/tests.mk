# Test targets

.PHONY: formal-mutants formal-allocator

# Prove the surviving mutants that are equivalent under the stated input rules
formal-mutants:
	bash tests/formal/run.sh crossbar
	bash tests/formal/run.sh link

# Prove the retimed allocator against its reference
formal-allocator:
	bash tests/formal/run.sh allocator
