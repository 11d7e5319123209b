# Top mutants that no input sequence shows, each proved against the RTL as written

.PHONY: mutant-proofs

# seed 2, mutant 3: entry 27 of the tag store, behind the key ingress that counts its timestamps
TAG_PATH_FILES := rtl/acl_pkg.sv rtl/common/acl_clock_gate.sv rtl/top/acl_key_ingress.sv \
  rtl/top/acl_tag_store.sv tests/mutants/tag_path.sv

mutant-proofs:
	tests/mutants/prove.sh tag_store_27 tag_path tests/mutants/tag_store_27.sed rtl/top/acl_tag_store.sv \
	  $(TAG_PATH_FILES)

# The same miter must find a change that does show at the ports: entry 27
# storing the inverse of its valid (a counterexample took 678 s on one core).
.PHONY: mutant-proof-faults
mutant-proof-faults:
	status=0; tests/mutants/prove.sh tag_store_fault tag_path tests/mutants/tag_store_fault.sed \
	  rtl/top/acl_tag_store.sv $(TAG_PATH_FILES) || status=$$?; \
	test $$status -eq 1 || { echo "mutant proof faults: exit $$status, expected a difference (1)"; exit 1; }
