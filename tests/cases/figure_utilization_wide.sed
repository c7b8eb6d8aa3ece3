/^ROW /s/ STEP 54 0 ;/ STEP 108 0 ;/
