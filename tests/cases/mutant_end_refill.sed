s/\& (ones | held_valid);/\& (marker | held_valid);/
