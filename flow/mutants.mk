# Top mutants that no input sequence shows, each proved against the RTL as written

.PHONY: mutant-proofs

# seed 2, mutant 3: entry 27 of the tag store, behind the key ingress that counts its timestamps
TAG_PATH_FILES := rtl/acl_pkg.sv rtl/common/acl_clock_gate.sv rtl/top/acl_key_ingress.sv \
  rtl/top/acl_tag_store.sv tests/mutants/tag_path.sv

mutant-proofs:
	tests/mutants/prove.sh tag_store_27 tag_path tests/mutants/tag_store_27.sed rtl/top/acl_tag_store.sv \
	  $(TAG_PATH_FILES)
