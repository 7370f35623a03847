# Turn the output buffer of result_valid into an inverter
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUFx[0-9a-z]*\(_ASAP7_75t_[A-Z]* [^\n]*\n *\.Y(result_valid));\)$/ INVx1\1/
}
