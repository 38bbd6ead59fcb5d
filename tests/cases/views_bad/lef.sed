/^  PIN irq$/,/^  END irq$/d
