# expect: outputs
# The inverter of pool g00 drives its own pool's low tie net
/^    - spare_g00_lo0 /s/ ( spare_g00_tielo0 L )/& ( spare_g00_inv10 Y )/
