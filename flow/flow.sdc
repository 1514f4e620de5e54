# the flow copies this file into its results, so the project SDC is reached by an absolute path
source $::env(ORONTES_SDC)
