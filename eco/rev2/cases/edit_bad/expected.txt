net19550 drives 9 loads, over the limit of 8
