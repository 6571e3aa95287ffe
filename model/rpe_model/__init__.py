"""Reference model of the rail profile engine"""
