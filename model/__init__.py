# Kura-TES reference model
