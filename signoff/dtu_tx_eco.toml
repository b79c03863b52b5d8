include = ["signoff/dtu_tx.toml"]

[frozen]
start = "build/dtu_tx/release-1.1/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "functional ECO of release 1.1: the chip holds that release's abstract"
