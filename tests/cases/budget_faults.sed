# The key group's use past its budget and the result group's setup slack
# below zero
s/^\(group key_\* input pins [0-9]* .* use \)[-0-9.]*$/\1999.0/
s/^\(group res_\* output pins [0-9]* setup \)[-0-9.]*/\1-5.0/
