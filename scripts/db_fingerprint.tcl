# Fingerprint of a level's database: its DEF (cells, places, nets and
# wires) with the DEF's own header left out, as a SHA-256

read_db $::env(TGC_DB)
write_def $::env(TGC_OUT).def
