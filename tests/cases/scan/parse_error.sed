# Closing parenthesis of f30 lost
/ f30 /s/));$/);/
