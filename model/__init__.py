# RNE reference model
