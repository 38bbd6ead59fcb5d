/^    - irq + NET irq /,/;$/s/+ PLACED ( [0-9-]* [0-9-]* )/+ PLACED ( 42 12300 )/
