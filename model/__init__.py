"""Feeder reference model and test case generator"""
