set bump_pitch 80.0
