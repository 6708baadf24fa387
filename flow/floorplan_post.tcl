# Scan flops replace plain ones here, because scan_replace crashes once the power grid exists.
scan_replace
