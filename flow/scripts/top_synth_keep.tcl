# Registers that drive a kept wire keep their own identity. The RTL holds one
# copy of each channel register per partition, so that each copy can stand
# beside its own partition. The attribute on the wire alone does not stop the
# merge passes from folding the copies into one register, and a replicated
# vector such as {4{x}} is one multi-bit register until it is split here.
splitcells a:keep %ci1 t:*dff* %i
setattr -set keep 1 a:keep %ci1 t:*dff* %i
